The chain_in lead
=================

The layout of the run record The chain_in window met sign-off's own bars but
missed ``make chain-window`` at SS by 0.1 ps (9.9 ps of setup on
``u_chain.input_data[20]`` against its 10 ps margin), and its finish, views,
sign-off and checks came from a run resumed after script faults. This record
is the layout that replaces it, built by one run from an empty folder.

Cause
-----

The window of a ``chain_in`` register is its setup at SS and its hold at FF
together. Each picosecond of ``chain_in`` lead at FF needs about a picosecond
more of hold buffer at FF, which costs about 1.7 ps of setup at SS. Two things
bought hold that the window did not need:

- The leads in the constraints stood 3.7 ps (SS), 11.9 ps (TT) and 13.8 ps
  (FF) over the ones that the layout gave (58.3, 62.1 and 66.2 ps against 62,
  74 and 80), and the flow's sessions time every corner with the largest.
- The resizer's hold repair of the clock tree and global route stages gave
  the ``chain_in`` paths its margin of 10 and 15 ps like every other path,
  although the ECO stage buffers them again on the extracted wires to their
  own target of 2 ps.

Fix (54d8527)
-------------

- Leads of 62, 68 and 70 ps at SS, TT and FF; the largest, which the flow's
  sessions take, is the one at FF.
- In the hold repair of the clock tree and global route stages the
  ``chain_in`` input delays are raised by the repair's margin and read again
  afterwards (``flow/common.tcl``, HOLD REPAIR BEFORE THE DETAILED ROUTE), so
  the resizer buys those paths no margin.
- The window check, its 10 ps margin and its derivation of the leads are
  unchanged.

The run
-------

``make signoff THREADS=12`` in a clean clone at 54d8527 with an empty build
folder, from 16:56 to 22:29 UTC (5 h 33 min), without a stop. Global routing
left no overflow (M2 36.0%, M3 36.6%). The flow's
figures at SS (WNS, TNS) and FF (hold WNS), from the stages' own reports:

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
     - -60.2
   * - clock tree
     - 74,137
     - -18.9
     - -125.3
     - -6.0
   * - global route, setup repaired
     - 74,366
     - -7.7
     - -104.0
     - -7.3
   * - global route, hold repaired
     - 77,814
     - -48.8
     - -1,540.1
     - -8.4
   * - detailed route, extracted (0 violations, 1 h 49 min)
     - 77,814
     - -35.2
     - -304.5
     - -6.5
   * - ECO, repaired before its route
     - 77,991
     - -2.2
     - -3.4
     - +2.1
   * - ECO, routed again (0 violations, 1 h 38 min)
     - 77,991
     - -11.3
     - -152.7
     - -4.5
   * - threshold-voltage stage
     - 77,991
     - -0.4
     - -0.4
     - +1.1

The ``chain_in`` paths in the stages' reports (setup at SS, hold at FF, with
the flow's lead of 70 ps)::

    ECO_REPORT chain_in routed: slow setup 2.0, fast hold -1.9, slow hold 87.8 ps
    ECO_REPORT chain_in swapped: slow setup 80.4, fast hold -18.2, slow hold 33.9 ps
    ECO_REPORT chain_in hold buffers: 145
    ECO_REPORT chain_in buffered: slow setup 30.1, fast hold 2.1, slow hold 66.2 ps
    VT_REPORT chain_in routed: slow setup 25.6, fast hold 4.2, slow hold 69.7 ps
    VT_REPORT chain_out launch after 0 steps (): leads slow 58.3 fast 66.3 ps against slow 62 typical 68 fast 70, chain_out setup 17.1 ps

Results at 54d8527
------------------

``make chain-window`` passes at SS, TT and FF: SS setup 25.8 ps (was 9.9),
hold +77.5, +27.6 and +3.8 ps, leads derived 58.3, 62.1 and 66.3 ps against
62, 68 and 70.

Sign-off (``--record``)::

    SIGNOFF FAIL irc_node (not signed off): 25 passed; failed: slack; open: goals

Setup at SS misses by 0.1 ps (-0.000141 ns) on one endpoint of 25,277:
``cov_ready`` into the enable of ``u_cov.u_cov0_gate.u_icg``, the clock gate
of the first covariance SRAM, with the data path SLVT from end to end (the
threshold-voltage stage read -0.4 ps there). Hold +9.9, +3.2 and +1.1 ps at SS,
TT and FF; port skew 43.9, 33.9 and 29.2 ps; clock-pin slew 45.5 ps; power
34.56 mW at TT (goal 32.8, open); IR drop 2.20% (VDD) and 2.19% (VSS). Every
project check of ``make signoff`` passes: four-state reset, scan shift, SLVT
share 9.5% of 74,072 cells, utilization 60.4%, the floorplan check,
``check-views``, ``check-hop``, ``check-hop-flat`` (chain hold at FF +16.5 ps
at 10 fF and +11.9 ps with the next node's pin alone), ``check-hop-agreement``
(views 0.9 to 5.0 ps harsher than flat) and the power ratios (idle 12.1%,
partial 35.2% of 18.431 mW).

The setup miss
--------------

No data cell on that path has a faster threshold voltage left, and the
threshold-voltage stage changes no clock gate and no clock cell above one.
A gate one threshold voltage faster gains the enable 5.2 ps but moves the
gated SRAM, which sign-off holds to the mean as a port register, from 34.5 to
49.8 ps ahead of it at SS. Commit ba6e9da gives the stage a section for clock
gate enables, which makes the clock cells above such a gate slower instead
(on this database: ``clkbuf_1_1_0_clk`` to LVT, enable +7.0 ps). ``make
signoff`` was resumed at ba6e9da in the same folder; its stamps redo the
threshold-voltage stage and everything after it.

Resumed at ba6e9da
------------------

The stage slowed ``clkbuf_1_1_0_clk`` to LVT (enable -0.4 to +7.0 ps; the
nearer buffers ``clkbuf_3_7_0_clk`` and ``clkbuf_2_3_0_clk`` were refused by
the stage's margins), and read WNS +1.9 ps, TNS 0, hold +1.1 ps. Sign-off
gave::

    SIGNOFF OPEN irc_node (not signed off): 26 passed; open: goals

with setup +1.9 ps at SS (``u_cov.write_data[251]``), hold +9.9, +3.2 and
+1.1 ps, ``chain_out`` setup +17.1 ps, port skew 43.4, 33.5 and 28.1 ps and
power 34.56 mW. But that buffer drives half of the tree, and the mean
insertion at SS moved 4.7 ps later, so ``make chain-window`` derived an SS
lead of 63.1 ps against the constraints' 62 and failed there (TT and FF
passed, SS setup 21.8 ps). The stage's ``chain_out`` launch section had run
before the clock gate section. Commit 669eeed runs it again afterwards, and
``make signoff`` was stopped during the project's checks and resumed at
669eeed in the same folder.

Resumed at 669eeed
------------------

The stage's reports::

    VT_REPORT clock gate enables: 1 clock cells one threshold voltage slower (clkbuf_1_1_0_clk BUFx12f_ASAP7_75t_L, enable -0.4 to 7.0 ps)
    VT_REPORT chain_out launch after 2 steps (chain_out_clock_buffer_0 BUFx16f_ASAP7_75t_L, chain_out_clock_buffer_1 BUFx16f_ASAP7_75t_L): leads slow 59.4 fast 66.7 ps against slow 62 typical 68 fast 70, chain_out setup 12.4 ps
    PLACE_REPORT swapped wns_ps 1.9 tns_ps 0.0 hold_wns_ps 1.1

Its sign-off failed only on the ``pending`` row of the setup miss, under
which nothing failed any more; the row was removed (a0e7d21) and
``signoff run --record`` was run again on the same database at a0e7d21::

    SIGNOFF OPEN irc_node (not signed off): 27 passed; open: goals

The results of this database are in the README's targets table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of 61cbd96
     - 54d8527
     - 669eeed (final)
   * - sign-off
     - OPEN (power goal)
     - FAIL (setup at SS)
     - OPEN (power goal)
   * - setup at SS, worst
     - +3.6 ps
     - -0.1 ps
     - +1.9 ps
   * - hold at FF, worst
     - +0.9 ps
     - +1.1 ps
     - +1.1 ps
   * - ``chain_out`` setup at SS
     - +17.1 ps
     - +17.1 ps
     - +12.4 ps
   * - ``chain_in`` window, SS setup
     - 9.9 ps (fails)
     - 25.8 ps
     - 20.9 ps
   * - derived leads at SS, TT, FF
     - 58.3, 62.1, 66.2 ps (62, 74, 80)
     - 58.3, 62.1, 66.3 ps (62, 68, 70)
     - 59.4, 63.1, 66.7 ps (62, 68, 70)
   * - power at TT (sign-off)
     - 34.56 mW
     - 34.56 mW
     - 34.55 mW

What stays unchecked or open
----------------------------

- The final database comes from the run at 54d8527 through the ECO stage,
  with the threshold-voltage stage and everything after it from 669eeed, so
  no single run from an empty folder at the final commit built it.
- The LVT ``clkbuf_1_1_0_clk`` delays half of the tree at every corner; the
  stage judged it at SS and FF only, and sign-off's TT figures come from the
  sign-off run alone.
- The power goal stays open (34.55 mW against 32.8).
