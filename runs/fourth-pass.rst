Fourth full pass (cut off in its ECO stage)
===========================================

The fourth pass rebuilt the layout from synthesis with ``make finish`` at 8
threads, on the RTL of commit f2884ee and the flow of commit 13963f2. It was
cut off in the detailed route of its ECO stage, when the machine it ran on
stopped; its databases were lost with that machine, and no sign-off ran on
it. The figures below were read in its stage logs and in the project's checks
run on its routed database before the stop. The fifth pass
(``fifth-pass.rst``) builds the same commit's stages again.

What changed since the third pass
---------------------------------

- RTL after freeze (Design review, changes after freeze, C4): each covariance
  lane keeps its own ``first`` and ``split`` registers. Synthesis had merged
  the four lanes' ``first`` flops into one with 65 loads, the cause of the
  third pass's -25.1 ps at SS. Sign-off's ``lock``, ``design``, ``bench``,
  ``coverage`` and ``mutants`` passed on f2884ee (bench 16 of 16, mutants 2
  of 2 in 292 s).
- Clock tree: ``chain_out`` is delayed after the tree's setup repair, and
  again on the global routes with the routes' offset (``CHAIN_OUT_ROUTE_MARGIN``
  15 ps), since placement estimates read its slack 62 ps low. Port registers
  more than 40 ps behind the mean move up to the input of their tree buffer,
  at the route stage and again in the ECO stage on the extracted wires, scan
  chain ends included: sign-off counts the scan chains' first and last flops
  among its 566 port registers, and the third pass's four late ones were chain
  ends in the sample buffer's and contribution buffer's gated subtrees. An
  ECO trial on the third pass's routed database found those four, 60.9 to
  64.8 ps late.
- Constraints: the ``chain_in`` leads are 62, 74 and 84 ps at SS, TT and FF,
  the third pass's derived leads less the later ``chain_out`` launch.
- ``checks/chain_in_window.tcl`` reads the extracted wires before the
  constraints, so that the input delays' reference register is picked on
  them. This was the 8 to 12 ps by which the check read hold below sign-off in
  the third pass; on that database it now gives sign-off's -84.2 ps at FF and
  -28.4 ps at SS.
- ECO stage: a cell swapped to another threshold voltage keeps its wires (424
  of 424 R, L and SL pairs have the same routing and cut shapes), and the
  detailed router runs only when cells were added or moved. It routes the
  whole design again from the guides (672,459 of them), not only the touched
  nets.

Stage figures
-------------

Functional WNS and hold WNS as the stage logs give them (both flow corners,
the flow's estimates before extraction).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Synthesis
     - four ``first`` registers, one per lane
   * - Placement
     - 64,923 cells; setup WNS -11.3 ps, hold -74.1 ps (before the tree)
   * - Clock tree
     - one ``chain_out`` delay buffer (slack 36.1 to 3.2 ps on placement
       estimates); 119 port clock delay buffers; no late port register; setup
       WNS +0.3 ps, hold -17.3 ps
   * - Global route and repair
     - setup WNS -77.9 ps before repair, +0.1 ps after; ``chain_out`` setup
       slack 18.8 ps on the routes (offset -13.7 ps), so no further delay; no
       late port register; after hold repair setup -44.4 ps and hold -20.4 ps
       on the routes' estimates
   * - Detailed route
     - 0 violations (22,119 after the first iteration), about 2 hours 20
       minutes at 8 threads
   * - ECO stage, on the extracted wires
     - routed setup WNS -20.1 ps, hold -9.3 ps; three ``chain_out`` delay
       buffers (slack 10.3 ps); four late port registers moved up
       (``u_contrib.g_entry[1].g_lane[1].u_lane.q[27]`` 74.6 ps and ``q[12]``
       74.4 ps, ``u_sample_buf.u_hold.q[95]`` and ``q[20]`` 67.7 ps); after the
       repair setup -0.2 ps and hold -9.1 ps; 3 cells swapped in place, 7
       changed, 115 nets to route again. Its detailed route had reached 80%
       of the first iteration (1,579 violations) when the pass stopped.

The ``chain_in`` window before the ECO stage
--------------------------------------------

``checks/chain_in_window.tcl`` on the routed database with its extracted
wires, before the ECO stage's changes:

.. list-table::
   :header-rows: 1

   * - Corner
     - Lead derived (ps)
     - Lead in the constraints (ps)
     - Setup slack (ps)
     - Hold slack (ps)
   * - SS
     - 112.5
     - 62
     - 1.3
     - +105.2
   * - TT
     - 110.2
     - 74
     - 96.0
     - +35.7
   * - FF
     - 111.9
     - 84
     - 148.7
     - -8.5

Before the ECO stage's three ``chain_out`` delay buffers the derived leads
stood above the constraints' (the check's T2 test fails on that); those
buffers delay the launch by about 35 to 65 ps, which would bring the leads to
about 45, 60 and 77 ps, an estimate that the pass did not reach to measure.
The worst FF hold path ended at the capture register
``u_chain.input_data[0]`` behind seven BUFx2 hold buffers; its data path took
82 ps at FF and 202 ps at SS. The window is shut by that ratio: the buffers
that would buy the last 8.5 ps of hold at FF cost about twice as much setup at
SS, where 1.3 ps was left.

A trial on that database (a scratch session, not part of the flow) swapped the
342 RVT and LVT buffers on the ``chain_in`` paths to SLVT: setup at SS went
from 1.3 to 57.6 ps and hold at FF from -8.5 to -27.9 ps. The kit's Liberty
gives BUFx2 at its lightest load, rise, 24.4 ps at SS and 12.8 ps at FF for
RVT, 19.1 and 11.0 for LVT and 16.1 and 9.9 for SLVT, so an SLVT hold buffer
costs about 1.6 ps of SS setup for each ps of FF hold, against 1.9 for RVT.
Counted in FF hold, the window went from about -7.8 ps to about +7.4 ps.
The fifth pass's ECO stage makes this swap and repairs hold with SLVT
buffers alone.
