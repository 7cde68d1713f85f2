Power recovery
==============

Release 1.0.1 draws 18.515 mW in its standard cells at full load (TT,
extracted wires, the ``workload`` run over its power window), and sign-off's
``power_mw`` is 34.64 mW. The node is placed 64 times, so release 1.1 aims at
16.66 mW, 10% less, on the same footprint and with every 1.0.1 limit held.
This record holds the analysis of the 1.0.1 layout, the candidate changes with
their measured effect before routing, and what was chosen.

The job is deferred. Its candidate layout (commit d79efef, built from an empty
folder) missed the ``chain_in`` window before its ECO route, with 8.1 ps of SS
setup against 10 and -3.1 ps of FF hold, and the RTL repairs that came next
get one new layout. So the three clock-tree changes are out of the flow from
commit b952265 on, and the layout keeps release 1.0.1's tree. They run at
commit d79efef. The projection operand order stays in the RTL. The power goal
of 32.8 mW stays in the sign-off configuration and is listed as pending with
the figure of the repaired layout (run record Repairs).

Method
------

``make power-breakdown`` reads the full-load VCD of ``make power-ratios`` onto
a database and writes one line per cell (``checks/power_reports.tcl`` with
``POWER_INSTANCES``): its internal, switching and leakage power, the switching
of its clock and output pins, a clock gate's enable duty, the cell it drives
and the cell that drives its clock or ``A`` pin. ``checks/power_breakdown.py``
sums that table:

- by unit (the hierarchy in the name; cells that the flow inserted take the
  unit of the cell they drive) and by class: registers, clock gates, clock
  buffers (buffers on a clock net), hold buffers (``hold*``, ``chain_in_hold*``),
  other buffers and logic;
- the clock network into the ungated trunk and each gate's subtree;
- for each register bank, the clock edges a cycle and the share at which its
  output does not change, with the internal power of those edges;
- the toggles of the multiplier operand registers against the duty of their
  lane's operand gate;
- each register bank together with the logic whose output reaches it first.

``make power-estimate ESTIMATE_DB=...`` runs the same workload on the netlist
of a placed or clock-tree database (the bench passed on each of them) and
reads it with wires estimated from placement. These estimates judge a change
before routing; they are not the routed figures.

Analysis of release 1.0.1
-------------------------

The figures of the routed 1.0.1 database come from the power excerpts of
its release run (``make signoff`` at commit bab6223, ``runs/power``):

.. list-table::
   :header-rows: 1

   * - Group, full load
     - TT (mW)
     - of which leakage
     - SS (mW)
     - of which leakage
   * - Sequential
     - 4.753
     - 0.038
     - 4.176
     - 0.339
   * - Combinational
     - 8.845
     - 0.059
     - 7.446
     - 0.413
   * - Clock
     - 4.916
     - 0.137
     - 5.247
     - 0.933
   * - Standard cells
     - 18.515
     - 0.233
     - 16.868
     - 1.684

``make power-breakdown`` on the routed database of that rebuild (``make
signoff THREADS=8`` at bab6223 from an empty folder, which gave SIGNOFF PASS
and the same power excerpts as release 1.0.1) reads the same 18.515 mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Clock gates
     - Clock buffers
     - Hold buffers
     - Other buffers
     - Logic
     - Total (mW)
   * - ``proj_unit``
     - 1.773
     - 0.055
     - 0.434
     - 0.021
     - 0.706
     - 2.965
     - 5.955
   * - ``whiten_unit``
     - 1.090
     - 0.035
     - 0.229
     - 0.052
     - 0.471
     - 1.832
     - 3.709
   * - clock trunk and port buffers
     - 0
     - 0
     - 3.130
     - 0.002
     - 0.240
     - 0.036
     - 3.408
   * - ``cov_unit``
     - 0.906
     - 0.037
     - 0.261
     - 0.006
     - 0.344
     - 1.366
     - 2.921
   * - ``chain_unit``
     - 0.295
     - 0.006
     - 0.294
     - 0.078
     - 0.135
     - 0.091
     - 0.898
   * - ``contrib_fifo``
     - 0.214
     - 0.025
     - 0.054
     - 0.083
     - 0.136
     - 0.148
     - 0.660
   * - ``sample_buf``
     - 0.214
     - 0.007
     - 0.048
     - 0.091
     - 0.164
     - 0.081
     - 0.605
   * - ``sym_ctrl``
     - 0.212
     - 0.002
     - 0.009
     - 0.001
     - 0.004
     - 0.013
     - 0.241
   * - the rest
     - 0.048
     - 0.003
     - 0.061
     - 0.002
     - 0.002
     - 0
     - 0.118
   * - All
     - 4.753
     - 0.170
     - 4.519
     - 0.337
     - 2.203
     - 6.533
     - 18.515

Cells by class: 12,024 registers, 210 clock gates, 1,650 clock buffers, 9,585
hold buffers, 10,560 other buffers and 39,509 logic cells. The candidates
below were judged on the clock-tree database of the same build (17.750 mW
with placement estimates), since every change had to be tried before
routing.

The clock power of the routed database splits into 1.299 mW for the
ungated trunk buffers, 0.170 mW for the 210 gates themselves and 3.219 mW
for the buffers below the gates; the 349 registers on the trunk draw
0.449 mW. By unit, with each gate's duty weighted by the registers below it:

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Registers below
     - Enable duty
     - Gates (mW)
     - Buffers below (mW)
     - Registers below (mW)
   * - ``proj_unit``
     - 38
     - 2,097
     - 0.336
     - 0.055
     - 1.235
     - 1.773
   * - ``whiten_unit``
     - 29
     - 1,999
     - 0.227
     - 0.035
     - 0.763
     - 1.090
   * - ``cov_unit``
     - 47
     - 2,672
     - 0.139
     - 0.037
     - 0.649
     - 0.906
   * - ``contrib_fifo``
     - 58
     - 2,641
     - 0.028
     - 0.025
     - 0.288
     - 0.214
   * - ``sample_buf``
     - 12
     - 941
     - 0.093
     - 0.007
     - 0.169
     - 0.190
   * - ``chain_unit``
     - 4
     - 158
     - 0.337
     - 0.006
     - 0.096
     - 0.121
   * - ``bcast_unit``, ``cfg_cdc``, ``ring_if``, ``sym_ctrl``
     - 22
     - 1,167
     - 0.000 to 0.035
     - 0.005
     - 0.021
     - 0.010

The gates with the most power below them are the projection lanes' operand
and product gates (29 to 54 registers each, duty 0.827, the share of cycles
with an element in the array), the projection's quad-sum gate and the
whitening lanes' product gates (duty 0.549, data symbols only).

Registers clocked while they hold their value, per unit (edges a cycle, and
the share of edges at which the output does not change):

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Edges a cycle
     - Held
     - Power (mW)
     - At held edges (mW)
   * - ``proj_unit``
     - 2,097
     - 0.336
     - 0.615
     - 1.773
     - 0.764
   * - ``whiten_unit``
     - 1,999
     - 0.227
     - 0.608
     - 1.090
     - 0.499
   * - ``cov_unit``
     - 2,672
     - 0.140
     - 0.653
     - 0.906
     - 0.443
   * - ``sym_ctrl``
     - 276
     - 0.572
     - 0.968
     - 0.212
     - 0.195
   * - ``chain_unit``
     - 256
     - 0.591
     - 0.702
     - 0.295
     - 0.176
   * - ``sample_buf``
     - 959
     - 0.110
     - 0.738
     - 0.214
     - 0.124
   * - ``contrib_fifo``
     - 2,641
     - 0.028
     - 0.694
     - 0.214
     - 0.113
   * - All
     - 12,024
     - 0.171
     - 0.669
     - 4.753
     - 2.358

Most held edges in the arrays are the carry-save product registers, whose
upper bits repeat from product to product (``u_multiplier.carry`` held at
0.688 of its edges, ``u_multiplier.sum`` at 0.555); they are loaded only in
cycles whose product is used, so no gate can skip them. The registers that are
clocked every cycle and hold are few: the four 16-bit event counters of
``sym_ctrl`` (0.080 mW) and the ``chain_in`` and ``chain_out`` data registers
(0.112 mW).

Leakage is small at TT (0.233 mW of 18.515) and larger at SS (1.684 mW of
16.868), where the SLVT clock buffers leak 0.933 mW.

Where the clock power goes
--------------------------

The clock-tree database of the 1.0.1 build (``5_cts.odb``, same RTL and
flow, placement estimates) shows the cause. Its standard cells draw 17.750 mW,
of which 3.999 mW are 1,646 clock buffers:

.. list-table::
   :header-rows: 1

   * - Clock buffers
     - Cells
     - mW
   * - BUFx16f (SLVT) leaf-level buffers below the clock gates
     - 854
     - 1.968
   * - BUFx8 (SLVT) sink-cluster buffers of the trunk
     - 205
     - 0.775
   * - BUFx16f (SLVT) net roots, one below each clock gate
     - 205
     - 0.539
   * - BUFx12f and BUFx16f (SLVT) trunk branches
     - 258
     - 0.567
   * - BUFx2 delay buffers on early port registers
     - 119
     - 0.150

On the routed database the same groups draw 2.193, 0.839, 0.594, 0.673 and
0.159 mW.

The tree builder gives every buffer of a gated net the root buffer's size,
BUFx16f, although a typical leaf drives 10 to 17 registers within a few
microns: ``u_proj.g_lane[0].u_product_gate`` has a BUFx16f net root and four
BUFx16f leaves for its 54 registers, 55 uW of buffers against 91 uW for the
registers themselves. These buffers switch whenever their gate is open, and
at full load the projection and whitening gates are open 55 to 83% of the
cycles. The ungated trunk draws 1.120 mW, and 963 dummy loads that the tree
builder adds for balance 0.228 mW.

Other figures of the same database: 5,634 hold buffers draw 0.205 mW; 2,993
buffers of the electrical repair (``load_slew*``, ``wire*``, many of them
BUFx12f and BUFx16f on the operands and partial products of the
multipliers) draw 1.488 mW; the 210 clock gates themselves 0.167 mW.

Multiplier operands
-------------------

On the placed netlist before any change (global placement, same method), a
projection lane's residual operand toggled 0.507 of its bits a load and its
coefficient 0.251: in array cycle *c* lane *m* formed term *m* of component
*c*, and the residual part of term *m* alternated between real and imaginary
components, so the residual changed every cycle and the coefficient every
second cycle. The whitening lanes load both operands anew in every slot (0.49
and 0.50 toggles a bit a load), and so do the covariance lanes (0.36 and
0.50). The multiplier trees themselves are the largest single consumer of the
logic: 2.30 mW in front of the projection lanes' product registers, 1.37 mW
in the whitening lanes and 1.23 mW in the covariance lanes.

Candidates
----------

Each candidate was judged on a database before routing, with the full-load
workload simulated on that database's netlist (``make power-estimate``), or
on the VCD of the unchanged netlist where only cells of the clock tree differ.
The figures are standard cells at TT with placement estimates. The mean
insertion is the flow's figure at the end of the clock-tree stage (clock wires
on M5), against 312.3 ps at SS and 214.5 ps at FF for the 1.0.1 tree; every
picosecond that it rises at SS comes off the ``chain_in`` window, which had
13.4 ps of setup at SS and 3.2 ps of hold at FF in release 1.0.1.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 46

   * - Candidate
     - Stage
     - Standard cells
     - Effect, cost and decision
   * - 1.0.1 as built
     - clock tree
     - 17.750 mW
     - reference
   * - Clock buffers below the gates made smaller, each to the smallest
       size that kept its registers within 2 ps (trials r1, r3, r6, r7)
     - clock tree
     - 16.263 mW (-1.487), r1
     - 1,466 of 1,558 buffers made smaller, but the mean insertion at SS
       ended 25.2 ps late (337.5 ps). The arrivals read during the trials
       were those of the built tree: the timing was not brought up to date
       after a size change, so only the slew limit acted. With the timing
       updated after every trial and the wires estimated again, 55 of the
       1,558 buffers could be made smaller within 2 ps (27 minutes). Dropped.
   * - The same, trunk buffers included
     - clock tree
     - 15.889 mW (-1.861)
     - read on the same stale arrivals; the mean insertion at SS moved by
       -150 ps once it was measured. Dropped.
   * - Smaller buffers in the tree builder (``-tree_buf`` and the root of
       each net BUFx4 or BUFx8, with and without dummy loads)
     - clock tree
     - not estimated
     - mean insertion at SS 417.2, 353.7 and 408.1 ps; up to 367
       port-register delay buffers. Dropped.
   * - Larger sink clusters (40 and 30 registers, no dummy loads)
     - clock tree
     - not estimated
     - mean insertion at SS 360.9 and 325.2 ps. Dropped.
   * - No dummy loads (trial r9)
     - clock tree
     - 17.242 mW (-0.508)
     - 963 dummy loads gone, 1,098 cells fewer after the stage; mean
       insertion 308.2 and 212.2 ps (-4.1 and -2.3); hold at FF before the
       route stage's repair -22.3 ps against -17.3. Taken.
   * - Root buffer below each gate removed, the gate (ICGx5) driving the
       leaf buffers
     - clock tree, applied to the 1.0.1 tree
     - SLVT gate 17.434 mW (-0.316), LVT gate 17.399 mW (-0.351)
     - 205 root buffers removed; mean insertion with the SLVT gate -5.7 ps at
       SS and -4.6 at FF, with the LVT gate +5.5 and -0.7; worst register
       clock-pin slew unchanged (124.8 ps on this estimate, before the ECO's
       clock-slew buffers). Taken with the SLVT gate, for the window.
   * - Both of the above in the flow (trial r10)
     - clock tree, then global route
     - 16.926 mW (-0.824)
     - mean insertion 302.4 and 207.4 ps (-9.9 and -7.1); after the route
       stage's repairs 76,310 cells against 77,283, setup -45.5 ps (TNS
       -419.7) against -44.4 (-759.6), hold at FF -23.3 ps against -20.4.
   * - Leaf buffers below the gates sized for their load (trial r10's tree;
       in the flow from trial r11)
     - clock tree
     - 15.714 mW (-2.036)
     - with the root buffer gone the leaves load the gate directly, so
       smaller leaves make the gate faster: 919 of 1,026 leaves BUFx4, 89
       BUFx6f, 7 kept at BUFx16f for slew; mean insertion 301.2 and
       204.9 ps; 108 s. Uniform sizes first showed the trend: BUFx8, BUFx6f
       and BUFx4 everywhere gave a mean of 302.2, 299.3 and 306.6 ps at SS
       and 16.219, 15.977 and 15.823 mW, with clock slews up to 88.1 ps at
       the BUFx4 leaves' loads against 76.7 ps from the BUFx16f. Taken.
   * - The same, and gates with at most 24 (40) registers driving them
       directly
     - clock tree, applied to the 1.0.1 tree
     - 17.384 mW at 24 (-0.366)
     - 0.05 mW more than the root removal alone; at 40 registers the
       register clock slew reached 171.6 ps. Dropped.
   * - Power recovery of the resizer after the placement's setup repair
       (``repair_timing -recover_power 100``)
     - placement
     - 13.648 mW against 13.737 (-0.089)
     - 8,983 cells resized, cell area -0.4%; 50 minutes more; TNS at
       detailed placement -987.5 ps against -161.8. Dropped.
   * - Electrical repair with 10% slew and capacitance margins instead of
       20%
     - placement
     - 13.697 mW against 13.737 (-0.040)
     - 139 cells fewer after detailed placement; the buffers on the
       multiplier operands stay. Dropped: too small for the risk of slew
       misses on the routed wires.
   * - Projection operand order (RTL)
     - global placement
     - 13.222 mW against 13.413 (-0.191)
     - projection unit 5.392 to 5.183 mW; residual toggles a bit a load
       0.507 to 0.063, coefficient 0.251 to 0.523; the multiplier trees draw
       about the same (2.30 and 2.43 mW). Bit-exact (all bench runs pass
       unchanged). Taken.
   * - Gating the four 16-bit event counters of ``sym_ctrl``
     - from the breakdown
     - 0.080 mW of held clock edges
     - four new gates for 0.4%, and a mutant that holds such a gate open
       changes nothing that the bench can see. Not taken.
   * - ``chain_in`` and ``chain_out`` data registers behind gates
     - from the breakdown
     - 0.112 mW of held clock edges
     - both groups run ungated for reasons that the specification gives (the
       ``chain_in`` hold buffers, the ``chain_out`` branch at the pin). Not
       taken.

Changes
-------

Three changes were chosen, each from a finding above:

- **No dummy loads in the clock tree** (``flow/cts.tcl``). They balanced
  nothing that the design needs, drew power at every edge and loaded the
  tree.
- **Clock gates drive their leaf buffers** (``flow/cts.tcl``, clock gate
  subtrees and leaf buffer sizes). Where the BUFx16f root below a gate drove
  only leaf buffers, it is removed and the gate becomes an ICGx5 (SLVT); the
  leaves then take the smallest size whose loads see no more clock slew than
  45 ps at SS or than the BUFx16f gave them. The mean insertion falls instead
  of rising, so the ``chain_in`` window gains.
- **Projection operand order** (``rtl/proj_unit.sv``, reviewed, rows P1 to P3
  of the design review).

.. list-table::
   :header-rows: 1

   * - Estimate, full load, TT, placement estimates
     - 1.0.1
     - With the changes
     - Saving
   * - Clock-tree database, clock changes on the 1.0.1 placement
     - 17.750 mW
     - 15.714 mW
     - 2.036 mW (11.5%)
   * - of which no dummy loads
     -
     -
     - 0.508 mW
   * - of which gates driving the leaves
     -
     -
     - 0.316 mW
   * - of which leaf sizes
     -
     -
     - 1.212 mW
   * - Global placement, operand order
     - 13.413 mW
     - 13.222 mW
     - 0.191 mW (1.4%)
   * - Mean insertion at SS and FF, end of the clock-tree stage
     - 312.3, 214.5 ps
     - 301.2, 204.9 ps
     -

The target of release 1.1 (16.66 mW) is judged on the routed database with
extracted wires, which does not exist yet for these changes. Applied to the
routed 1.0.1 figure in proportion, the clock changes alone would give about
16.39 mW.

Not done
--------

- Release 1.1 has not been built to the end. ``make signoff THREADS=8`` was
  started at commit d79efef in a clean clone with an empty build folder at
  19:03; at the global route its repairs left 75,773 cells, setup -71.4 ps
  (TNS -1,148.3) and hold -36.7 ps at FF, against 77,283 cells, -44.4 ps
  (-759.6) and -20.4 ps at the same point of 1.0.1, with a mean insertion at
  SS of 300.0 ps against 312.3. The detailed route ended with 0 violations.
  The ECO stage's repairs on the extracted wires left setup +5.4 ps and hold
  -3.1 ps at FF (75,978 cells), and its ``chain_in`` balance ended at 8.1 ps
  of setup at SS and -3.1 ps of hold at FF, short of the 10 ps and 0 ps that
  the window check wants, before the ECO's own route and the
  threshold-voltage stage. The constraints' ``chain_in`` leads are still those
  derived from the 1.0.1 tree. Sign-off, the views, the hop checks and the
  power reports of the routed database had not run when this record was
  written, and the 16.66 mW and 32.8 mW targets are open until they do.
- FOLD values other than 8 are not built or run (design review P1).
