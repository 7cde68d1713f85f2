Power reports on the routed database
====================================

We ran the three power workloads on the routed database of the second full
pass (RTL 49e81ec) with its extracted wires, at TT for the two ratios and at
SS for the total that the static drop budget assumes. The command was
``make power-ratios THREADS=4 POWER_EXCERPTS=runs/power``, with ``POWER_DB``,
``POWER_NETLIST`` and ``POWER_SPEF`` naming that pass's ``6_final.odb``,
``6_final.v`` and ``views/irc_node.spef``. The target reads those files and
starts no flow stage. Its excerpts are committed under ``power/``, one a
report, with ``power/summary.txt`` holding the script lines quoted below.

Workloads
---------

Each run is the testbench ``tb/irc_node_tb.sv`` with ``+test=RUN`` on the
final netlist, with the kit's cell functions and no delays. All three passed
(BENCH PASS) on that netlist. A second run of each dumped a VCD over the
bench's power window, 7,641 to 15,993 ns (8,352 ns, slots 1 to 3 of the
run), and OpenROAD read it onto the database. Every one of the 274,544 pins
took its activity from the VCD.

.. list-table::
   :header-rows: 1

   * - Run
     - Content (tail node, FOLD 8)
   * - ``workload``
     - Full load: four layers, 4 PRBs in two subbands, six symbols a slot with
       RS symbols 0 and 3, a processed element every 8 cycles, covariance
       readout and FACTOR frames every slot
   * - ``idle``
     - The same configuration, slot timing and broadcast frames, no element on
       ``ant_*`` or ``rec_*``; both clocks run
   * - ``partial``
     - The same slot timing with two layers and 2 of the 4 PRBs

Ratios at TT
------------

The ratios count standard cells only (sequential, combinational and clock
groups). The macros are left out, since their views are typical only.

::

    POWER_RATIO workload 18.491 mW standard cells (sequential 4.706, combinational 9.030, clock 4.755; macros 0.870 left out), 100.0% of pins from the VCD
    POWER_RATIO idle 1.950 mW standard cells, 10.5% of full load, limit 15%: ok (100.0% of pins from the VCD)
    POWER_RATIO partial 6.312 mW standard cells, 34.1% of full load, limit 45%: ok (100.0% of pins from the VCD)
    POWER_RATIO PASS

.. list-table::
   :header-rows: 1

   * - Run
     - Standard cells at TT
     - Of full load
     - Limit
   * - ``workload``
     - 18.491 mW
     - 100%
     -
   * - ``idle``
     - 1.950 mW
     - 10.5%
     - 15%
   * - ``partial``
     - 6.312 mW
     - 34.1%
     - 45%

In the idle run 1.40 mW of the 1.95 mW is the clock group. The tree from the
pin to the unit gates and the always-on valid flops keep switching with no
elements.

The figures moved little from the estimate on the clock-tree database
(run record Power ratios after the clock tree):

.. list-table::
   :header-rows: 1

   * - Database
     - Parasitics
     - Full load
     - Idle / full
     - Partial / full
   * - clock tree of 0e9ee74
     - placement estimates
     - 17.315 mW
     - 11.6%
     - 34.9%
   * - second pass, routed (49e81ec)
     - extracted
     - 18.491 mW
     - 10.5%
     - 34.1%
   * - third pass, routed before its ECO stage (4563157)
     - extracted
     - 18.443 mW
     - 11.5%
     - 35.0%

Sign-off's own ``power`` check in run pass3, on the same layout and
workload, gives 18.749 mW for the three standard-cell groups, 1.4% more than
ours, and most of the difference is in the clock group (5.053 against 4.755
mW). It annotates 273,010 pins with its own port constraints. We have not
traced the difference further.

Total at SS
-----------

The static drop budget of the specification takes 3 mW for each SRAM when it
is accessed, and sign-off's drop analysis charges every SRAM instance those
3 mW on top of its view's own figure, whatever its activity. We count the
SRAMs the same way, as a bound: 3 mW each, all five. A figure weighted by each
SRAM's enable duty would average the current over the window, while the drop
near a macro follows its current during the cycles in which it is accessed.
SMP, for instance, is enabled in 6.9% of the window, in bursts during the RS
symbols. The weighted figure is printed beside the bound for comparison.

::

    POWER_TOTAL SRAM u_cov.u_cov0.u_macro (fakeram7_64x256) enabled in 0.3% of the window
    POWER_TOTAL SRAM u_cov.u_cov1.u_macro (fakeram7_64x256) enabled in 0.3% of the window
    POWER_TOTAL SRAM u_proj.u_prj.u_macro (fakeram_256x128) enabled in 0.1% of the window
    POWER_TOTAL SRAM u_sample_buf.u_smp.u_macro (fakeram_256x128) enabled in 6.9% of the window
    POWER_TOTAL SRAM u_whiten.u_fac.u_macro (fakeram_256x128) enabled in 0.7% of the window
    POWER_TOTAL workload at SS 32.650 mW: standard cells 16.780 (sequential 4.119, combinational 7.559, clock 5.102), SRAMs 15.000 (5 x 3 mW), SRAM views 0.870; 100.0% of pins from the VCD
    POWER_TOTAL with 3 mW times each SRAM's enable duty instead: SRAMs 0.249 mW, total 17.899 mW

.. list-table::
   :header-rows: 1

   * - Workload power
     - TT
     - SS
   * - standard cells
     - 18.491 mW
     - 16.780 mW
   * - of which leakage
     - 0.229 mW
     - 1.658 mW
   * - SRAMs, 3 mW each
     - 15.000 mW
     - 15.000 mW
   * - SRAM views
     - 0.870 mW
     - 0.870 mW
   * - total
     - 34.361 mW
     - 32.650 mW

The standard cells draw less at SS than at TT. Their switching and internal
power scale with the square of the supply (0.63 V against 0.70 V), which
outweighs the sevenfold leakage at 100 C. The TT total is ours; sign-off's
``power`` figure for the drop analysis is 34.62 mW (pass3).

Not covered
-----------

- Glitch power: the activity comes from a simulation without cell delays.
- The SRAMs: their views are typical only, with one fixed energy for each
  clock edge, so every SRAM figure above is an estimate. The SS report reads
  the same typical views.
- Parasitics at SS: the kit has one extraction rule set, so the SS report
  reads the same SPEF as TT.
- The database: the figures quoted above in full are the second pass's. The
  run was repeated on the routed database of the third pass before its ECO
  stage, with its own extracted wires (``6_final.spef`` of that build): idle
  2.122 mW, 11.5% of 18.443 mW, partial 6.448 mW, 35.0%, and 32.660 mW at SS
  with 3 mW a SRAM, all three bench runs passing. The committed excerpts
  under ``power/`` are that run's. The 0.17 mW rise in idle power has
  not been traced to its cells. The ECO stage, whose detailed route
  had not converged, is not included.
