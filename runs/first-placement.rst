First placement
===============

The first full-size netlist (the RTL of 5fbc478 with the units' later edits of
that hour, FOLD 8) went through synthesis, floorplan, grid, global placement and
scan stitching, and stopped in timing repair.

What the tools said
-------------------

::

    PLACE_REPORT stitched cells 78697 std_area_um2 11024.2 macro_area_um2 7325.6 utilization_pct 53.5
    PLACE_REPORT stitched wns_ps -53459.2 tns_ps -527716651.3 hold_wns_ps -44.7
    [INFO RSZ-0034] Found 916 slew violations.
    [INFO RSZ-0038] Inserted 2510 buffers in 917 nets.
    PLACE_REPORT repaired_design wns_ps -1235.2 tns_ps -6531338.9 hold_wns_ps -44.7
    [INFO RSZ-0094] Found 11869 endpoints with setup violations.
       0* | ... | -1235.245 | ... | 11869 | u_whiten.g_lane\[0\].accumulator\[27\]$_DFF_P_/SE

Diagnosis
---------

- Before electrical repair, ``scan_en`` drove the SE pins of all 11,239 scan
  flops through one unbuffered net; the -53 ns is the slew of such nets, which
  repair_design then buffered (917 nets).
- After repair the worst endpoints were still SE pins. The flow's SDC left
  ``scan_en`` free so that shift paths get hold repair, but gave it the
  functional 400 ps input budget, so a ten-level buffer tree across the die
  failed every scan flop by up to 1.2 ns. ``scan_en`` only changes with the
  clocks at the 10 ns shift period.
- Among the functional paths, a run of the same netlist stopped at the same
  stage showed single flops fanning out to whole arrays, such as the
  first-element flag of a covariance lane (fanout 27, then a 49-bit select).

Fix
---

- In the flow the test controls are bounded by the shift period
  (``set_max_delay 10000`` from ``scan_en`` and ``scan_mode``); sign-off's
  ``func`` mode still holds them at 0 by case analysis.
- The datapath units were reworked (commits 8b66fb8 and 0e9ee74): the
  multipliers written with ``*`` took 1.06 to 1.26 ns at SS and became
  hand-written radix-4 Booth multipliers whose first stage ends in a registered
  carry-save pair.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Cells after repair
     - WNS at SS (ps)
     - TNS (ps)
   * - this run, after electrical repair
     - 81,207
     - -1,235
     - -6,531,339
   * - placement of 0e9ee74, after detailed placement
     - 64,955
     - -42.6
     - -4,794
