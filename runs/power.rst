Power ratios after the clock tree
=================================

The three power workloads of the bench (``workload``, ``idle``, ``partial``, on
the same slot timing) were simulated on the netlist of the clock-tree database
of commit 0e9ee74 with ``checks/power_sim.sh``; all three runs gave BENCH PASS
on that netlist. ``checks/power_reports.tcl`` then read each VCD over the
bench's power window (7,641 to 15,993 ns) at TT, with parasitics estimated from
placement, and ``checks/power_ratio.py`` compared them.

::

    POWER_RATIO workload 17.315 mW standard cells (sequential 4.804, combinational 8.519, clock 3.992; macros 0.870 left out), 100.0% of pins from the VCD
    POWER_RATIO idle 2.004 mW standard cells, 11.6% of full load, limit 15%: ok (100.0% of pins from the VCD)
    POWER_RATIO partial 6.039 mW standard cells, 34.9% of full load, limit 45%: ok (100.0% of pins from the VCD)
    POWER_RATIO PASS

In the idle run 1.51 mW of the 2.00 mW is the clock network: the tree from the
pin to the unit gates and the always-on valid flops keep switching with no
elements. Sequential internal power adds 0.34 mW.

.. list-table::
   :header-rows: 1

   * - Database
     - Idle / full
     - Partial / full
   * - placed netlist from before 0e9ee74, no clock tree
     - 3.6%
     - 29.0%
   * - clock tree of 0e9ee74
     - 11.6%
     - 34.9%

These are estimates: the parasitics come from placement, not extraction, and
the SRAMs have a typical view only. The targets are judged on the routed
database, which does not exist yet.
