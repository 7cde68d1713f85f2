The chain_in window
===================

The closed layout of the repaired design (``repairs.rst``, Closing the layout)
met sign-off's own bars, but ``make chain-window`` missed its 10 ps setup
margin at SS (2.8 ps), and the chain hop with the next node's pin alone held
-1.6 ps at FF, where release 1.0.1 held -0.3 ps. That layout also came from a
run resumed three times. This record is the layout that replaces it.

Cause
-----

The registers' windows (setup at SS and hold at FF together) ran from 4.3 ps.
Each picosecond of ``chain_in`` lead at FF needs about a picosecond more of
hold buffer at FF, which costs about 1.7 ps of setup at SS, so the window
follows the lead, and the lead follows how late ``chain_out`` changes at FF
for the setup time that it spends at SS. That launch spent its SS time on
cells whose SS delay is large against their FF delay: LVT scan flops (SDFHx1,
clock to QN 65.2 ps at SS and 34.4 ps at FF at 2 fF in the kit's Liberty), the
LVT BUFx2 port buffers of ``buffer_ports``, and RVT and LVT delay buffers on
the clock branch. The LVT BUFx2 also moves 10.2 ps at FF between 1 and 10 fF,
which the hop with the bare pin lost against the 10 fF hop (14.3 ps there).

Fix
---

- ``chain_out`` registers on SDFHx4 SLVT (43.5 ps at SS, 26.0 ps at FF) and
  port buffers on BUFx6f SLVT (2.9 ps at FF from 1 to 10 fF), set in the
  placement stage; the port buffers are kept from the resizer (f9842e4).
- The launch delay buffers of the clock tree, route and ECO stages are SLVT
  BUFx4 and BUFx2, slowest first (f9842e4).
- The ``chain_in`` lead at FF in the constraints falls from 84 to 80 ps; SS
  and TT keep 62 and 74 ps. The comment above them gives no database's
  figures (f9842e4).
- ``make check-hop-flat`` holds the chain hop with the next node's pin alone
  to -0.3 ps of hold at FF, release 1.0.1's figure;
  ``make check-hop-flat-pin-bad`` shows it failing with a floor of 100 ps.

The run
-------

``make signoff THREADS=8`` started in a clean clone at f9842e4 with an empty
build folder and stopped after 15 minutes in the placement stage on a script
fault (``STA-0100``, ``get_nets -of_objects`` takes no port). Commit f117bb0
finds the port buffers through OpenDB, and ``make signoff THREADS=8`` started
again at f117bb0 in a fresh clone with an empty folder at 19:26. It ran
synthesis through finish and GDS without a stop (23:41) and then stopped three
times after the layout, each on a script fault that its stages had not met
before, and was resumed in the same folder, where make's content stamps kept
every database up to the one that the fix touched:

- The views (7cc09ee, 4a950e7): the BUFx6f port buffers gave
  ``chain_out_valid`` a table template up to 184.32 fF, which
  ``flow/view_conditions.py`` left out and ``flow/view_liberty.py`` then
  counted as missing. The layout was not touched.
- Sign-off ``grid`` and ``ir`` (61cbd96): ``global_connect`` in the finish
  stage skips ``dont_touch`` instances, so the 49 port buffers' supply pins
  were on no net. The finish stage now releases them first; it ran again from
  the threshold-voltage database, which is unchanged, and so did the views,
  sign-off and the project's checks (00:26 to 01:17).
- ``make check-views`` (the check, not the layout) had the same single
  template; commit d0392dd times every load index, and the check was run
  again by hand on the same database.

So every stage up to the threshold-voltage database ran once, uninterrupted,
from the empty folder at f117bb0; finish, views, sign-off and the project's
checks come from the resumed run at 61cbd96. No single run from an empty
folder at the final commit built the whole result.

Flow figures at SS (WNS, TNS) and FF (hold WNS), from the stages' own reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - placement, detailed
     - 66,226
     - -13.6
     - -93.8
     - -70.2
   * - clock tree
     - 74,137
     - -18.9
     - -125.3
     - -18.5
   * - global route, setup repaired
     -
     - -8.4
     - -12.5
     - -17.3
   * - global route, hold repaired
     -
     - -45.0
     - -547.3
     - -17.4
   * - detailed route, extracted (0 violations, 1 h 41 min)
     - 77,810
     - -24.4
     - -202.3
     - -10.0
   * - ECO, repaired before its route
     - 77,988
     - -0.8
     - -0.8
     - +1.5
   * - ECO, routed again (0 violations)
     - 77,988
     - +3.6
     - 0
     - -4.2
   * - threshold-voltage stage
     - 77,988
     - +3.6
     - 0
     - +0.9

Global routing left no overflow (M2 35.9%, M3 36.6%). The outline is the
repaired netlist's, 195.912 x 163.62 um, with ``ring_clk`` at 30.30 um from
the west edge, as before.

The launch and the window in the stages' reports::

    CTS_REPORT chain_out launch delayed by 4 buffers (BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
      BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_SL), setup slack 20.9 ps (margin 0 ps)
    ECO_REPORT chain_in routed: slow setup 2.6, fast hold -10.0, slow hold 78.2 ps
    ECO_REPORT chain_out launch delayed by 2 more buffers (BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_SL), setup slack 15.1 ps
    ECO_REPORT chain_in buffered: slow setup 18.2, fast hold 1.5, slow hold 71.4 ps
    VT_REPORT chain_in routed: slow setup 9.5, fast hold 1.8, slow hold 76.5 ps
    VT_REPORT chain_out launch before: leads slow 58.2 fast 66.2 ps, chain_out setup 17.1 ps
    VT_REPORT chain_in hold buffers changed by a threshold voltage: 0 steps

On the routed wires before the ECO stage, ``checks/chain_in_window.tcl``
derived an FF lead of 89.3 ps (92.0 ps on the repaired layout at the same
point), with the earliest ``chain_out`` change at 134.7 ps against 132.0 ps;
the SS time freed showed as 56.0 ps of ``chain_out`` setup on the extracted
wires, where the global routes had read 13.6 ps, and the ECO stage turned
part of it into two more launch buffers.

Results
-------

Sign-off at 61cbd96 (``--record``)::

    SIGNOFF OPEN irc_node (not signed off): 27 passed; open: goals; not applicable: frozen,
      antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed repaired layout (443c7de)
     - This layout (61cbd96)
   * - setup at SS, worst (sign-off)
     - +2.8 ps (``chain_in_valid``)
     - +3.6 ps (``u_cov.write_data[168]``)
   * - hold at FF, worst (sign-off)
     - +1.1 ps
     - +0.9 ps (``u_contrib.g_entry[5].u_tag.q[25]``)
   * - ``chain_out`` setup at SS
     - +6.0 ps
     - +17.1 ps
   * - port skew at SS, TT, FF
     - 41.3, 33.3, 30.0 ps
     - 43.3, 33.5, 30.1 ps
   * - ``chain_in`` window check, SS setup
     - 2.8 ps
     - 9.9 ps (``input_data[20]``)
   * - ``chain_in`` window check, FF hold
     - +1.1 ps
     - +2.2 ps
   * - narrowest register window (SS setup and FF hold)
     - 4.3 ps
     - 18.2 ps (``input_valid``)
   * - derived leads at SS, TT, FF
     - 60.8, 72.1, 82.7 ps (constraints 62, 74, 84)
     - 58.3, 62.1, 66.2 ps (constraints 62, 74, 80)
   * - flat hop hold at FF, 10 fF
     - +12.7 ps
     - +24.7 ps
   * - flat hop hold at FF, next node's pin alone
     - -1.6 ps
     - +19.9 ps
   * - power at TT (sign-off)
     - 34.43 mW
     - 34.56 mW
   * - IR drop, VDD
     - 2.21%
     - 2.20%

Project checks: ``make chain-window`` fails at SS alone, on 9.9 ps of setup
against its 10 ps margin (``u_chain.input_data[20]``); TT and FF pass. Every
other check passes: four-state reset, scan shift (9 chains), SLVT share 9.3%
of 74,069 cells, utilization 60.4%, the floorplan check, ``check-views``
(after d0392dd), ``check-hop`` (chain hold at FF +22.4 ps at 10 fF),
``check-hop-flat`` (the bare-pin hop now judged, +19.9 ps),
``check-hop-agreement`` (views 1.0 to 5.0 ps harsher), power ratios (full
load 18.424 mW, idle 2.229 mW or 12.1%, partial 6.492 mW or 35.2%).
``make check-hop-flat-pin-bad`` fails the bare-pin hop as it should.

Still open
----------

- ``make chain-window`` misses by 0.1 ps. The register ``input_data[20]``
  has a 21.7 ps window but 11.8 ps of it on the hold side: its data path is
  SLVT from end to end and its two clock delay cells are RVT, so no threshold
  voltage can move it, and a later leaf buffer (tried on a copy of the ECO
  database, not kept) took the hold of its neighbours on the same leaf under
  the stage's margin. The FF lead in the constraints stands 13.8 ps over the
  derived one; lowering it in a next layout gives every register that much
  more setup, and removing one of its hold buffers by a routed ECO would also
  serve. Neither was run.
- Sign-off's power goal is open at 34.56 mW, 0.13 mW over the repaired
  layout; the share of the new ``chain_out`` cells in that rise was not
  traced.
- The result was not built by one uninterrupted run (above).
- ``signoff run --release`` was not run: its bars allow nothing open, and the
  power goal is.
