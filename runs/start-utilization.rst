Start utilization
=================

The floorplan check, run on the stitched database of commit 0e9ee74 in a
clean checkout, failed the starting utilization:

::

    FLOORPLAN core area = (9790.0 um2 cells + 7325.6 um2 macros) / 0.54 = 31695.6 um2
    [INFO RSZ-0026] Removed 4553 buffers.
    FAIL  start utilization 52.9% against 54%

The floorplan script sized the core from the synthesized netlist and only then
removed the synthesis buffers on feed-throughs, so their 334 um2 were counted
but never placed. The buffers are now removed before sizing:

::

    FLOORPLAN core area = (9456.4 um2 cells + 7325.6 um2 macros) / 0.54 = 31077.9 um2
    FLOORPLAN core 193.104 x 160.920 um (aspect 1.200), die 195.264 x 163.080 um
    PLACE_REPORT global cells 62050 std_area_um2 9570.4 macro_area_um2 7325.6 utilization_pct 54.4
    FLOORPLAN CHECK PASSED: 0 failures

.. list-table::
   :header-rows: 1

   * - Sizing
     - Core (um)
     - Utilization at global placement
   * - before removal of buffers
     - 195.0 x 162.5
     - 53.3% (flow report), 52.9% without taps (check)
   * - after removal of buffers
     - 193.1 x 160.9
     - 54.4% (flow report)

The placement, clock tree and global route figures of ``placement.rst`` were
made with the earlier, larger core.
