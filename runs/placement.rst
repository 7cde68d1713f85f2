Placement, clock tree and global route
======================================

The RTL of commit 0e9ee74 (FOLD 8) through ``make route``, eight threads. The
figures are the flow's own ``PLACE_REPORT`` lines: SS with 5% derates and 30 ps
uncertainty for setup, FF with 8 ps for hold, placement parasitics before
global route and global-route parasitics after it.

What the tools said
-------------------

::

    FLOORPLAN core area = (9790.0 um2 cells + 7325.6 um2 macros) / 0.54 = 31695.6 um2
    FLOORPLAN core 195.048 x 162.540 um (aspect 1.200), die 197.208 x 164.700 um
    FLOORPLAN scan swap: 11793 flops swapped, kept {'ICGx2_ASAP7_75t_L': 210, 'DFFASRHQNx1_ASAP7_75t_L': 4}
    PLACE_REPORT repaired_timing func_wns_ps -39.5 func_tns_ps -3297.6 func_hold_wns_ps -46.6
    PLACE_REPORT detailed cells 64955 std_area_um2 10195.0 macro_area_um2 7325.6 utilization_pct 55.3
    PLACE_REPORT detailed func_wns_ps -42.6 func_tns_ps -4794.4 func_hold_wns_ps -47.2
    CTS_REPORT chain_out branch: 49 registers, 4 idle tree buffers removed
    PLACE_REPORT tree func_wns_ps -148.0 func_tns_ps -46215.1 func_hold_wns_ps -109.9
    PLACE_REPORT cts cells 78390 std_area_um2 11533.5 macro_area_um2 7325.6 utilization_pct 59.5
    PLACE_REPORT cts func_wns_ps -45.8 func_tns_ps -9267.3 func_hold_wns_ps -63.7
    Total          4092837        799362           19.53%             0 /  0 /  0
    PLACE_REPORT global_route func_wns_ps -119.5 func_tns_ps -31992.0 func_hold_wns_ps -68.5

Reading
-------

- Placement meets the trial goal: -42.6 ps at SS is within 5% of the period.
- The clock tree puts the 49 ``chain_out`` registers at about 58 ps of
  insertion, on their own branch at the east-edge pin; the latest register
  sits at 545 ps behind a covariance lane gate (``5_cts_latency.rpt``).
- Timing repair after the tree, hold and setup, added about 10,900 cells,
  a sixth of the block, and left hold at -63.7 ps; with the hold check at FF against the negative minimum
  delay of ``chain_in`` and the scan shift paths left free in the flow, this is
  the next thing to read.
- ``checks/chain_in_window.tcl`` on the tree's database, one corner a
  session with that corner's minimum input delay on ``chain_in``::

      CHAIN_IN_WINDOW slow setup 6.8 ps hold -148.4 ps
      CHAIN_IN_WINDOW fast setup 96.9 ps hold -60.2 ps

  The flow's hold repair loads both corners in one session and so sees only
  the fast corner's -100 ps. At SS the 148 ps of hold buffers that -200 ps
  asks for do not fit in the 6.8 ps of setup slack, whose worst endpoint is
  the valid-enabled clock gate of the ``chain_in`` data register. This is the
  second review's case S6, still open.
- The worst setup path after the tree runs from a covariance product register
  through the 32-bit saturating accumulation into ``u_cov.g_entry[2].value``:
  a ripple chain of about 20 MAJ cells, 970 ps of logic. The add and the
  saturation need a stage each, or a parallel-prefix adder in synthesis.
- Global routing has no overflow (19.5% of the M2 to M7 resources used), but
  setup falls to -119.5 ps with routed estimates. Detailed routing was started
  anyway, for a first full pass; it was still in its optimization iterations
  when this record was written (19,672 violations after the first pass, 14,299
  at 40% of the first optimization iteration).

Not done in this run
--------------------

Detailed routing to completion, fill, GDS and the whole sign-off run.
