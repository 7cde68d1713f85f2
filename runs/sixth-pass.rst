Sixth pass
==========

The sixth pass reran the ECO stage and everything after it on the fifth
pass's routed database, in the same clean clone and build folder
(``fifth-pass.rst``). The stages up to detailed routing did not run again:
their content stamps equal those of the fifth pass, which rebuilt them from
an empty folder on the RTL of commit f2884ee. ``make eco THREADS=14`` ran at
commit 6e2d820, and ``make signoff THREADS=8`` twice: at commit cb6d0d4 (the
first sign-off run below) and at commit df2b6c7 (the second, which is the
release run of ``release.rst``).

What the fifth pass left open
-----------------------------

The fifth pass's scratch ECO database, routed with every wire destroyed, had
four misses at sign-off (``fifth-pass.rst``): setup -7.7 ps on one endpoint,
port skew 51.0 ps, clock slew 67.9 ps on two pins and the ``chain_in``
window's SS setup of 5.6 ps against the check's 10 ps margin. Their causes,
read in that database's reports and in scratch sessions on the routed
database before the ECO:

- Setup. ``u_contrib.read_index[1]`` drives ten RVT BUFx16f repeaters in
  series, 599 ps to the last of them. The endpoint read +8.6 ps before the
  ECO and -7.7 ps after the ECO's route, 16 ps apart, against the stage's
  5 ps margin. Only 23 endpoints were under 25 ps before the ECO.
- Port skew. ``u_contrib.g_entry[1].g_lane[1].u_lane.q[12]`` had moved up
  one tree buffer, from 74.4 ps behind the mean, and still read 51.0 ps at
  SS. The next driver above was its lane's tree buffer, and above that the
  lane's clock gate.
- Clock slew. ``u_proj.y_tag[18]`` and ``y_tag[19]`` (SDFHx4) stand about
  60 um from the rest of their leaf net and its BUFx16f driver: 17 ps of
  slew at the driver, 65 ps at their pins at the slow corner before the ECO.
  They were the only register clock pins over 50 ps there. Clock gates' pins
  reach 85 ps at the slow corner from their loads, and sign-off does not
  count them as register clock pins.
- ``chain_in`` window. The ECO stage's hold buffers were timed without their
  own wires. After the route, the window check read 5.6 ps less setup at SS
  and 3.9 ps more hold at FF than the stage had read (11.2 and 4.4 ps), and
  a BUFx2 moves hold at FF by about 10 ps, more than the window leaves.

What changed
------------

ECO stage (``flow/eco.tcl``):

- A late port register climbs its tree one buffer at a time, with all
  arrivals read before any move, until the input of the next buffer is
  within ``PORT_SKEW_TARGET`` of the mean or the next driver is a clock gate.
- A register clock pin over ``CLOCK_SLEW_TARGET`` (50 ps at the slow corner)
  gets its own SLVT BUFx4 half way between its leaf driver and itself.
- Every RVT cell on the worst path to an endpoint under 25 ps at the slow
  corner becomes LVT (``ECO_LVT_SWAP_MARGIN``). Cells that drive a clock net
  are skipped: a path's pins start at the clock source, and a first scratch
  run had made two ``chain_out`` launch delay cells and three port clock
  delay cells LVT.
- The ``chain_in`` hold buffers are balanced between the two ends of each
  register's window: SLVT BUFx2 while hold at FF is under 2 ps and SS setup
  stays at or above 18 ps, then existing buffers one threshold voltage
  slower under the same floor, then, below 0 ps of hold, further steps down to
  8 ps of setup. The resizer's hold repair no longer reaches these paths
  (their cells and nets are marked do-not-touch around it).
- Cells whose threshold voltage alone changed are locked during legalisation,
  so only new and resized cells move.

A new stage, ``flow/vt_swap.tcl`` (``make vt-swap``), runs on the ECO's
routed database with its own extraction and changes only threshold voltages,
which keep every pin and obstruction shape, so no routing follows. Data cells
on paths under 2 ps of setup at the slow corner go one threshold voltage
faster; an endpoint whose data path is SLVT throughout delays its own
capture leaf buffer by one threshold voltage, if every register on that leaf
keeps its hold, its launched paths' setup and its clock-pin slew; cells on
paths under 1 ps of hold at FF go one threshold voltage slower where setup
allows; and each ``chain_in`` register's hold buffers move toward the short
end of its window (11 ps of setup at SS, 1 ps of hold at FF). ``make finish``
reads its database.

Stage figures
-------------

Flow figures at the slow corner (setup) and the fast corner (hold), both
modes, on the extracted wires of the database that each stage starts from.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - ECO, on the routed database
     - setup -20.1 ps (TNS -101.0 ps), hold -9.3 ps; ``chain_in`` SS setup
       0.6 ps, FF hold -9.3 ps
   * - ECO, clock pins
     - three ``chain_out`` launch delay cells (setup slack 10.3 ps); four
       port registers moved up two levels each (67.7 to 74.6 ps behind the
       mean before); one slew buffer for ``u_proj.y_tag[18]`` and
       ``y_tag[19]``
   * - ECO, ``chain_in``
     - 392 path cells to SLVT (SS setup 78.5 ps, FF hold -28.7 ps); 155
       hold buffers, 124 of them made one threshold voltage slower (SS setup
       15.7 ps, FF hold 0.3 ps)
   * - ECO, setup and hold repair
     - 341 endpoints under 25 ps, 271 RVT cells to LVT; resizer 13 cells;
       setup +2.9 ps, hold +0.3 ps (``chain_in``); 170 cells changed, 669
       swapped in place and locked
   * - ECO, detailed route
     - every wire destroyed on 73,488 nets, routed from the guides: 22,074
       violations after the first iteration, 0 after the last, no pin without
       access point, 57 minutes at 14 threads, peak 30.4 GB
   * - Threshold-voltage stage, on the ECO's wires
     - setup -4.4 ps (TNS -21.0 ps), hold +2.5 ps; ``chain_in`` SS setup
       10.7 ps, FF hold 2.5 ps
   * - Threshold-voltage stage, at commit 54ee1fa
     - 30 cells one threshold voltage faster, 1 ``chain_in`` step; setup
       -1.5 ps on five covariance write-back endpoints (TNS -3.1 ps), hold
       +2.5 ps, ``chain_in`` 12.9 ps and 2.5 ps

The ECO's route moved setup by -7.3 ps overall (+2.9 ps before it, -4.4 ps
after), less than the 16 ps of the fifth pass's worst endpoint, and the
``chain_in`` paths by -5.0 ps of setup at SS and +2.2 ps of hold at FF.

First sign-off run
------------------

``make signoff THREADS=8`` at commit cb6d0d4 ran sign-off with ``--record``
and then the project's checks. Sign-off's lines::

    OPEN  slack   38 of 39 items passed
      fail setup/func/SS: -0.001453 ns (at least 0), u_cov.writeback_low$_SDFF_PN0_/QN to
           u_cov.write_data[196]$_DFF_P_/D; 5 of 25192 endpoints miss, by 0.003074 ns in all
    FAIL  clocks  16 of 17 items passed
      fail pending/*: nothing fails under the pending row irc_node:clocks: remove the row
    FAIL  record  0 of 1 items passed
      fail pending/*: nothing fails under the pending row irc_node:record: remove the row
    SIGNOFF FAIL irc_node (not signed off): 26 passed; failed: clocks, record; open: slack

Every ``clocks`` item passed: port skew 41.6 ps at SS (limit 50), clock slew
45.9 ps at TT (limit 60). Hold passed in both modes at every corner (worst
+3.2 ps, ``chain_in_data[20]`` at FF). The five setup misses are the
covariance write-back from ``u_cov.writeback_low``: an adder chain of
MAJx2 cells, SLVT from end to end, so the threshold-voltage stage as it stood
could not swap anything on them. The stage since delays the capture leaf of
such an endpoint (commit 5062722). A scratch run of the new stage on copies
of this database and its extracted wires made three leaf buffers of the
covariance sum clock one threshold voltage slower (BUFx8 SLVT to LVT) and
read setup +2.2 ps and hold +2.5 ps.

The project's checks on this database all passed: four-state reset, scan
shift on all nine chains, SLVT share 9.3% of 73,538 cells, utilization
60.5%, the ``chain_in`` window at SS, TT and FF (below), the views, the hop
and the power ratios (idle 11.5%, partial load 34.9%).

.. list-table::
   :header-rows: 1

   * - Corner
     - Lead derived (ps)
     - Lead in the constraints (ps)
     - Setup slack (ps)
     - Hold slack (ps)
   * - SS
     - 61.4
     - 62
     - 13.4
     - +99.2
   * - TT
     - 73.3
     - 74
     - 94.4
     - +38.5
   * - FF
     - 83.5
     - 84
     - 138.4
     - +3.2

The derived leads stand 0.5 to 0.7 ps under the constraints' at every corner,
so the check passes with little to spare there: a ``chain_out`` launch that
moves 1 ps earlier fails it.

Second sign-off run
-------------------

``make signoff THREADS=8`` at commit df2b6c7, with ``signoff/pending``
emptied, ran the new threshold-voltage stage, the finish, the views, sign-off
with ``--record`` and the project's checks, in 39.5 minutes. The stage
(``5_4_vt_swap.log``)::

    PLACE_REPORT eco_routed wns_ps -4.4 tns_ps -21.0 hold_wns_ps 2.5
    VT_REPORT chain_in routed: slow setup 10.7, fast hold 2.5, slow hold 77.9 ps
    VT_REPORT setup: 30 cells one threshold voltage faster
    VT_REPORT capture clock: 3 leaf buffers one threshold voltage slower
    VT_REPORT hold: 0 cells one threshold voltage slower
    VT_REPORT chain_in hold buffers changed by a threshold voltage: 1 steps
    VT_REPORT chain_in swapped: slow setup 12.9, fast hold 2.5, slow hold 77.8 ps
    PLACE_REPORT swapped wns_ps 2.2 tns_ps 0.0 hold_wns_ps 2.5

Sign-off's last line::

    SIGNOFF PASS irc_node: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (cb6d0d4)
     - Second run (df2b6c7)
   * - setup at SS, functional
     - -1.5 ps, 5 endpoints
     - +2.2 ps
   * - hold at FF, functional
     - +3.2 ps
     - +3.2 ps
   * - hold at FF, shift
     - +5.3 ps
     - +5.3 ps
   * - port skew at SS
     - 41.6 ps
     - 41.6 ps
   * - clock-pin slew at TT
     - 45.9 ps
     - 45.9 ps
   * - static drop, VSS and VDD
     - 1.89%, 1.86%
     - 1.89%, 1.86%
   * - ``chain_in`` SS setup, FF hold (window check)
     - 13.4 ps, 3.2 ps
     - 13.4 ps, 3.2 ps
   * - idle and partial-load power
     - 11.5%, 34.9%
     - 11.5%, 34.9%

The flow's own figures on the extracted wires equal sign-off's within
0.1 ps here (setup -1.5 and -1.45 ps in the first run, +2.2 and +2.23 ps in
the second), as on the fifth pass's scratch database.

Not checked or weak:

- The stages up to detailed routing were built by the fifth pass and the ECO
  stage by ``make eco`` at 6e2d820, in the same build folder; the second run
  reused both, so no run of this pass started from an empty folder.
- The ``chain_in`` leads in the SDC stand 0.5 to 0.7 ps over the derived ones
  (the SDC's comment still gives the 10 ps of the layout before this ECO).
- Setup at SS keeps 2.2 ps and hold at FF 3.2 ps, and the derived leads'
  margin is under 1 ps, so a later change to this layout has little room.
- Three leaf buffers of the covariance sum clock are LVT where the tree
  builder chose SLVT: a deliberate capture delay of a few picoseconds on the
  registers of those leaves, checked for hold and for the launched paths'
  setup by the stage and by sign-off.
