Runs
====

The RTL is frozen at commit 49e81ec, the RTL of the second full pass
(``second-pass.rst``). After it, an RTL change needs a reason from a report, a
review or a failing test.

One row a flow run that decided something. Timing is at SS with 5% derates and
30 ps setup uncertainty, from the flow's own report at that stage (placement
parasitics before global route). Hold is at FF with 8 ps. Cell area is the
standard cells alone; the five macros add 7,326 um2. Rows of a whole sign-off
run give sign-off's own figures, with extracted wires.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - `FOLD trial <fold-trial.rst>`_
     - 6685308
     - synthesis, FOLD 7 to 10
     - not timed
     -
     -
     -
     -
     - 77,014 at FOLD 8
     -
   * - `First placement <first-placement.rst>`_
     - 5fbc478, edited
     - placement repair, stopped
     - -1,235
     - -6,531,339
     - -45
     -
     -
     - 81,207
     - 11,709
   * - `Placement <placement.rst>`_
     - 0e9ee74
     - detailed placement
     - -42.6
     - -4,794
     - -47.2
     -
     -
     - 64,955
     - 10,195
   * - `Placement <placement.rst>`_, clock tree
     - 0e9ee74
     - clock tree, hold repair
     - -45.8
     - -9,267
     - -63.7
     -
     -
     - 78,390
     - 11,534
   * - `Placement <placement.rst>`_, global route
     - 0e9ee74
     - global route
     - -119.5
     - -31,992
     - -68.5
     - 0
     -
     - 78,390
     -
   * - `Start utilization <start-utilization.rst>`_
     - 0e9ee74
     - global placement, CI flow
     - not timed
     -
     -
     -
     -
     - 62,050
     - 9,570
   * - `Power ratios <power.rst>`_
     - 0e9ee74
     - clock tree, power at TT
     -
     -
     -
     -
     -
     - 78,390
     - 11,534
   * - `First full pass <first-pass.rst>`_
     - 0e9ee74
     - detailed route, GDS, whole sign-off
     - -94.7
     -
     - -234.5
     - 0
     - 53 (M6.W.2)
     - 74,449
     - 11,419
   * - `Second pass <second-pass.rst>`_
     - 49e81ec
     - detailed placement
     - -8.9
     - -279
     - -90.2
     -
     -
     - 65,804
     - 10,321
   * - `Second pass <second-pass.rst>`_, first tree
     - 49e81ec
     - clock tree, LVT buffers, stock balance
     - -12.0
     - -34
     - -146.9
     -
     -
     - 83,482
     - 11,955
   * - `Second pass <second-pass.rst>`_, kept tree
     - 49e81ec
     - clock tree, SLVT buffers, gates' subtrees not balanced
     - -1.2
     - -4.9
     - -107.8
     -
     -
     - 84,339
     - 12,058
   * - `Second pass <second-pass.rst>`_
     - 49e81ec
     - global route, setup repair
     - -21.4
     - -42
     - -110.7
     - 0
     -
     - 84,592
     - 12,089
   * - `Second pass <second-pass.rst>`_
     - 49e81ec
     - slow-corner hold repair, global route (hold at SS)
     - -10.3
     - -171
     - -92.6
     -
     -
     - 85,905
     - 12,185
   * - `Second pass <second-pass.rst>`_
     - 49e81ec
     - detailed route, GDS, whole sign-off
     - -20.9
     - -585
     - -42.8
     - 0
     - 0
     - 81,997
     - 12,071
   * - `Third pass <third-pass.rst>`_
     - 4563157
     - detailed placement
     - -10.0
     - -24
     - -118.2
     -
     -
     - 64,976
     - 10,281
   * - `Third pass <third-pass.rst>`_
     - 4563157
     - clock tree, hold repair (10 ps margin)
     - -19.9
     - -20
     - -94.3
     -
     -
     - 72,865
     - 11,245
   * - `Third pass <third-pass.rst>`_
     - 4563157
     - global route, setup repair
     - 0.3
     - 0
     - -102.7
     - 0
     -
     - 73,102
     - 11,275
   * - `Third pass <third-pass.rst>`_
     - 4563157
     - hold repair (15 ps margin), global route again
     - -20.5
     - -233
     - -103.1
     - 0
     -
     - 77,158
     - 11,571
   * - `Third pass <third-pass.rst>`_
     - 4563157
     - detailed route, extracted wires
     - -25.1
     - -210
     - -95.0
     -
     - 0
     - 77,158
     - 11,571
   * - `Third pass <third-pass.rst>`_
     - 4563157
     - ECO stage, repair on extracted wires
     - -8.9
     - -19
     - -94.6
     -
     -
     - 77,198
     - 11,574
   * - `Third pass <third-pass.rst>`_
     - 4563157
     - finished without the ECO stage, whole sign-off
     - -25.1
     - -210
     - -84.2
     -
     - 0
     - 73,250
     - 11,457
   * - `Fourth pass <fourth-pass.rst>`_
     - f2884ee
     - detailed placement
     - -11.3
     - -162
     - -74.1
     -
     -
     - 64,923
     - 10,277
   * - `Fourth pass <fourth-pass.rst>`_
     - f2884ee
     - clock tree, setup and hold repair
     - 0.3
     - 0
     - -17.3
     -
     -
     - 73,186
     - 11,269
   * - `Fourth pass <fourth-pass.rst>`_
     - f2884ee
     - global route, setup repair
     - 0.1
     - 0
     - -20.6
     - 0
     -
     - 73,491
     - 11,307
   * - `Fourth pass <fourth-pass.rst>`_
     - f2884ee
     - hold repair (15 ps margin), global route again
     - -44.4
     - -760
     - -20.4
     - 0
     -
     - 77,283
     - 11,583
   * - `Fourth pass <fourth-pass.rst>`_
     - f2884ee
     - detailed route
     -
     -
     -
     -
     - 0
     - 77,283
     - 11,583
   * - `Fourth pass <fourth-pass.rst>`_
     - f2884ee
     - ECO stage, repair on extracted wires; cut off in its detailed route
     - -0.2
     -
     - -9.1
     -
     -
     -
     -
   * - `Fifth pass <fifth-pass.rst>`_
     - f2884ee
     - every stage to detailed route, as the fourth pass
     -
     -
     -
     - 0
     - 0
     - 77,283
     - 11,583
   * - `Fifth pass <fifth-pass.rst>`_
     - f2884ee
     - ECO stage, routed and extracted
     - -20.1
     - -101
     - -9.3
     -
     -
     - 77,283
     - 11,583
   * - `Fifth pass <fifth-pass.rst>`_
     - f2884ee
     - ECO stage, chain_in SLVT and hold buffers, repair
     - 2.9
     - 0
     - 4.4
     -
     -
     - 77,483
     - 11,598
   * - `Fifth pass <fifth-pass.rst>`_
     - f2884ee
     - ECO stage detailed route: stopped three times on flop pins without access point; stage failed
     -
     -
     -
     -
     - 5,006 after the last attempt's second iteration
     -
     -
   * - `Fifth pass <fifth-pass.rst>`_
     - f2884ee
     - scratch ECO route with every wire destroyed, finish; sign-off slack and clocks alone
     - -7.7
     -
     - 6.2
     -
     - 0
     -
     -
   * - `Sixth pass <sixth-pass.rst>`_
     - f2884ee
     - ECO stage on the fifth pass's routed database: repair on extracted wires, before its route
     - 2.9
     - 0
     - 0.3
     -
     -
     - 77,446
     - 11,596
   * - `Sixth pass <sixth-pass.rst>`_
     - f2884ee
     - ECO stage detailed route, every wire destroyed, extracted
     - -4.4
     - -21.0
     - 2.5
     -
     - 0
     - 77,446
     - 11,596
   * - `Sixth pass <sixth-pass.rst>`_
     - f2884ee
     - threshold-voltage stage of 54ee1fa, finish; whole sign-off (cb6d0d4): slack open
     - -1.5
     - -3.1
     - 3.2
     -
     - 0
     - 73,538
     - 11,482
   * - `Sixth pass <sixth-pass.rst>`_
     - f2884ee
     - threshold-voltage stage with capture leaves, finish; ``make signoff`` (df2b6c7): SIGNOFF PASS
     - 2.2
     - 0
     - 3.2
     -
     - 0
     - 73,538
     - 11,482
   * - `Hop views <hop-views.rst>`_
     - f2884ee
     - views of the final database with derated arcs, flat hop of two copies (no layout change)
     - 2.2
     - 0
     - 3.2
     -
     - 0
     - 73,538
     - 11,482
   * - `Power recovery <power-recovery.rst>`_, 1.0.1 rebuilt
     - f2884ee
     - clock tree of ``make signoff`` at bab6223 from an empty folder
     - 0.3
     - 0
     - -17.3
     -
     -
     - 73,186
     - 11,269
   * - `Power recovery <power-recovery.rst>`_, trial r10
     - f2884ee
     - 1.0.1 placement; clock tree without dummy loads, gates driving their leaves; global route and its repairs
     - -45.5
     - -419.7
     - -23.3
     -
     -
     - 76,310
     - 11,416
   * - `Power recovery <power-recovery.rst>`_, trial r11
     - f2884ee
     - 1.0.1 placement; as r10 with the leaf buffers sized, clock tree
     - 0.0
     - 0
     - -25.2
     -
     -
     - 71,573
     - 10,852
   * - `Power recovery <power-recovery.rst>`_, trial r11
     - f2884ee
     - global route and its repairs
     - -57.3
     - -407.7
     - -14.6
     - 0
     -
     - 75,800
     - 11,176
   * - `Power recovery <power-recovery.rst>`_, release 1.1 build
     - 052bbe7
     - ``make signoff`` at d79efef from an empty folder: global route and its repairs
     - -71.4
     - -1,148.3
     - -36.7
     - 0
     -
     - 75,773
     - 11,178
   * - `Power recovery <power-recovery.rst>`_, release 1.1 build
     - 052bbe7
     - detailed route (0 violations); ECO stage repairs on the extracted wires, before its route; ``chain_in`` SS setup 8.1 ps, FF hold -3.1 ps
     - 5.4
     - 0
     - -3.1
     -
     - 0
     - 75,978
     - 11,194
   * - `Repairs <repairs.rst>`_, repaired layout
     - f84b0b8
     - ``make signoff`` from an empty folder at f84b0b8, resumed after two flow fixes: sign-off FAIL (``chain_in`` hold at FF, one port register's skew)
     - +3.0
     - 0
     - -1.3
     - 0
     - 0
     - 73,999
     - 11,558
   * - `Repairs <repairs.rst>`_, closing the layout
     - f84b0b8
     - ``make signoff`` resumed at 443c7de from the threshold-voltage stage in a copy of the repaired layout's folder; sign-off OPEN at b5890aa (power goal listed)
     - +2.8
     - 0
     - +1.1
     - 0
     - 0
     - 73,999
     - 11,558
   * - `The chain_in window <chain-window.rst>`_
     - f84b0b8
     - ``make signoff`` from an empty folder at f117bb0 through GDS, resumed at 61cbd96 after three script faults past the layout; sign-off OPEN (power goal listed); ``chain-window`` SS setup 9.9 ps
     - +3.6
     - 0
     - +0.9
     - 0
     - 0
     - 74,069
     - 11,571
   * - `The chain_in lead <chain-lead.rst>`_
     - f84b0b8
     - ``make signoff THREADS=12`` from an empty folder at 54d8527, one run without a stop; sign-off FAIL (setup at SS, 0.1 ps, one clock-gate enable; power goal listed); ``chain-window`` SS setup 25.8 ps
     - -0.1
     - -0.1
     - +1.1
     - 0
     - 0
     - 74,072
     - 11,571
