Fifth full pass
===============

The fifth pass rebuilt the layout from synthesis in a clean clone with an
empty build folder, on the RTL of commit f2884ee. Its stages up to detailed
routing ran with ``make route THREADS=12`` on the files of commit 13963f2,
whose stage inputs equal those of commit 01ba7ff (only the ECO stage, the
sign-off target and the records changed between them; make's content stamps
of those stages did not change, so none ran again). The clone then moved to
commit 01ba7ff, and ``make eco THREADS=14`` and ``make signoff THREADS=8``
ran from the same build folder: the ECO stage, the finish, the views, the
whole sign-off with ``--record`` and the project's checks.

Two earlier runs of the ECO stage did not finish. At commit 1076b02 it was
stopped in its detailed route once its setup repair had read -5.1 ps (see
below). At commit 711b90b its detailed route stopped after two iterations
(1,973 and 1,670 violations) on two pins without an access point (DRT-1231),
``u_cov.sums[62]`` SI and ``u_cov.g_lane[0].u_multiplier.carry[38]`` SE, and
the retry found no pin names: ``log_begin`` had left the router's log empty.
Commit 01ba7ff keeps the router's output with ``tee``.

In the run at commit 01ba7ff the ECO's detailed route stopped the same way
three times, each time in its third iteration: first on the same two pins,
then on ``u_contrib.g_entry[1].u_tag.q[34]`` D, then on
``u_whiten.factor[81]`` SI and ``u_cov.g_lane[3].u_multiplier.sum[45]`` SE.
Each retry destroyed the wires of those cells' nets and routed again from the
first iteration, and each left more violations after its second iteration
(1,669, 3,338 and 5,006). After the third stop the stage failed, as it is
written to, so the fifth pass has no ECO database, no GDS and no sign-off run.
The cause inside the router was not traced. The stuck pins are all flop inputs
(SI, SE and D) in four different units; each attempt names new ones, so
destroying wires and routing again does not converge here. A scratch session
ran the ECO stage of commit 01ba7ff up to its detailed route and listed every
cell within 0.5 um to either side of the five stuck flops, in their own rows
and in the rows above and below:
none of the flops and none of those cells had a new master, a new place or a
new orientation. The stops therefore do not come from the ECO's placement
changes beside the pins.

A scratch run of the same ECO stage (commit 01ba7ff at 14 threads, on copies
of the routed database and its extracted wires) then destroyed every detailed
wire before the route, keeping the guides, as the pass's first detailed route
had started. Its route passed the third iteration, where all three attempts
above had stopped, with no pin without access point: 22,171 violations after
the first iteration, 2,114 after the third, and 0 after its last, in 1 hour
9 minutes at 14 threads (peak 31.0 GB). The ECO stage now destroys every
detailed wire before its route, in the same order as that run; the committed
stage itself has not yet run through make. Still open: the legaliser moves cells
whose threshold voltage alone changed. The stage
unlocks every cell whose master changed, and of the 398 swapped (392 on the
``chain_in`` paths, 6 by the setup repair) only 76 kept their place: 529 cells
changed, of which 200 were new (196 ``chain_in`` hold buffers, 3 delay
buffers, 1 hold buffer), 7 sized up, and the rest moved.

What changed since the fourth pass
----------------------------------

- ECO stage, ``chain_in`` paths: every cell on them, the capture registers
  included, becomes SLVT in place (the same shapes, so the wires stay), and
  each capture register's data pin gets SLVT buffers of its own (BUFx2, one at
  a time) while its hold at FF is under 5 ps and its setup at SS stays at or
  above 2 ps. The resizer's hold repair then runs with SLVT buffers alone. The
  kit's Liberty gives, for the buffers at a light load, the slow corner's
  worse edge over the fast corner's better one as 2.04 for BUFx2 RVT, 1.85
  for LVT and 1.73 for SLVT, so each picosecond of hold bought at FF costs
  the least setup at SS in SLVT.
- ECO stage, setup: the threshold-voltage swaps keep a 5 ps margin on the
  extracted wires, for what the detailed route of the ECO changes. At commit
  1076b02 the RVT and LVT buffers were barred from this repair as well as from
  the hold repair; the repair then swapped no threshold voltage (13 cells
  sized up, 0 swapped) and stopped at -5.1 ps. Scratch sessions on the same
  extracted wires read +2.9 ps with the bar on the hold repair alone (6 swaps,
  7 sizings) and +2.5 ps with no margin; from commit 711b90b the bar stands
  on the hold repair alone.
- ``make signoff`` records the sign-off figures (``--record``) and writes the
  power excerpts in ``runs/power`` and the layout picture again.

Stage figures
-------------

Up to detailed routing every figure equals the fourth pass's
(``fourth-pass.rst``), at 12 threads here against 8 there. Functional WNS and
hold WNS as the stage logs give them, both flow corners.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Placement
     - 64,923 cells; setup WNS -11.3 ps, hold -74.1 ps (before the tree)
   * - Clock tree
     - 73,186 cells; one ``chain_out`` delay buffer (slack 36.1 to 3.2 ps on
       placement estimates); 119 port clock delay buffers; setup WNS +0.3 ps,
       hold -17.3 ps
   * - Global route and repair
     - setup -77.9 ps before repair, +0.1 ps after; ``chain_out`` slack
       18.8 ps on the routes, so no further delay; 77,283 cells after hold
       repair, setup -44.4 ps and hold -20.4 ps on the routes' estimates
   * - Detailed route
     - 0 violations (22,119 after the first iteration), 1 hour 45 minutes at
       12 threads
   * - ECO stage, extracted wires
     - routed setup -20.1 ps, hold -9.3 ps; ``chain_in`` SS setup 0.6 ps and
       FF hold -9.3 ps; three ``chain_out`` delay buffers (slack 10.3 ps);
       the same four late port registers as the fourth pass moved up; 392
       ``chain_in`` path cells swapped to SLVT (SS setup 78.5 ps, FF hold
       -28.7 ps); 196 SLVT hold buffers on the capture registers (SS setup
       11.2 ps, FF hold 4.4 ps); setup repair 6 swaps and 7 sizings, hold
       repair 1 buffer; setup WNS +2.9 ps, hold +4.4 ps; 529 cells changed,
       507 nets routed again

Timing of the scratch ECO database
----------------------------------

The scratch ECO database above went through the finish stage (``make
finish THREADS=14``, fill, extraction and GDS), and then through sign-off's
timing checks alone, ``signoff run signoff/irc_node.toml --only slack,clocks
-j 12``, and ``checks/chain_in_window.tcl`` at the three corners. This is not
a sign-off run and not the flow's own database; it shows where the committed
ECO stage should land. Sign-off's lines::

    FAIL  slack   38 of 39 items passed
      fail setup/func/SS: -0.007662 ns (at least 0), u_contrib.read_index[1]$_SDFFE_PN0P_/QN
           to u_contrib.u_beat_data.q[42]$_DFF_P_/D; 1 of 25192 endpoints miss
    FAIL  clocks  13 of 16 items passed
      fail port_skew/func/SS/clk: 0.051005 ns (at most 0.05),
           u_contrib.g_entry[1].g_lane[1].u_lane.q[12]$_DFF_P_/CLK at 0.3405, mean 0.2895;
           4 of 566 port registers over
      fail slew/func/TT: 67.913 ps (at most 60), u_proj.y_tag[19]$_DFF_P_/CLK; 2 of 12024 pins over
      fail slew/shift/TT: the same two pins
    figures: setup_slack_ns=-0.007662 hold_slack_ns=0.006213

Hold passes in both modes at every corner, ``chain_in`` included (worst
+6.2 ps). The ``chain_in`` window check:

.. list-table::
   :header-rows: 1

   * - Corner
     - Lead derived (ps)
     - Lead in the constraints (ps)
     - Setup slack (ps)
     - Hold slack (ps)
     - Verdict
   * - SS
     - 57.8
     - 62
     - 5.6
     - +103.8
     - fails the 10 ps window margin
   * - TT
     - 71.2
     - 74
     - 87.7
     - +42.4
     - pass
   * - FF
     - 82.4
     - 84
     - 131.4
     - +8.3
     - pass

The derived leads now lie under the constraints' at every corner, since the
ECO stage's three ``chain_out`` delay buffers are in. Left open on this
database: one setup endpoint at -7.7 ps in the contribution buffer's read
path; the port register ``u_lane.q[12]`` still 51.0 ps behind the mean after
its move up a tree buffer (limit 50); clock slew of 67.9 ps at TT on two
clock pins (limit 60), which the third pass did not show; and the window's
SS setup of 5.6 ps against the check's 10 ps margin.

The setup path, read in sign-off's SS report: ``u_contrib.read_index[1]``
(SDFHx4 SLVT, 20 loads) drives a daisy chain of ten BUFx16f RVT buffers
(``load_slew2664`` to ``wire2616``, 24 to 38 loads each), 599 ps from the
register's output to the last of them, before seven gates into
``u_beat_data.q[42]``. The index's fanout is served by one chain of repeaters
in series. Swapping those RVT buffers to a faster threshold voltage, or a
buffer tree or a copy of the index register for each group of loads, would
shorten it. The flow's own figures read setup WNS +2.9 ps over the whole
design in the ECO stage, before its route; sign-off reads -7.7 ps here after
it. Not read yet: the clock tree around
``u_proj.y_tag[19]``, whose clock pin has the slew of 67.9 ps at TT.
