First full pass and whole sign-off run
======================================

The routed database of the placement run (``placement.rst``, RTL of 0e9ee74,
the flow before the start-utilization fix) finished detailed routing with no
violation. The finish stage (fill, DEF, netlist) and the GDS were then run by
the flow's own scripts into a separate folder, and ``signoff run`` judged that
layout whole, in both modes at every corner. The layout is therefore not the
one that the committed flow rebuilds: its core is 195.0 x 162.5 um.

What the tools said
-------------------

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DPL-0001] Placed 91497 filler instances.
    OPEN  slack        29 of 45 items passed
      fail setup/func/SS: -0.094711 ns, u_cov.g_lane[0].first$_SDFF_PN0_/QN to u_cov.g_lane[2].entry_value[48]$_DFF_P_/D; 671 of 24738 endpoints miss
      fail output_setup/func/SS: -0.011792 ns, u_chain.chain_out_data_q[34]$_DFF_P_/QN to chain_out_data[34]; 7 of 197 endpoints miss
      fail hold/func/SS: -0.15673 ns, chain_in_data[2] to u_chain.u_input_data.q[2]$_DFF_P_/D; 86 of 24593 endpoints miss
      fail hold/func/FF: -0.083305 ns, chain_in_data[26] to u_chain.u_input_data.q[26]$_DFF_P_/D; 238 of 24593 endpoints miss
      fail hold/shift/SS: -0.23445 ns, u_cfg_cdc.status_request$_SDFF_PN0_/QN to u_cfg_cdc.u_request_sync.sync_stage1[1]$_DFF_P_/D
      fail removal/shift/SS: -0.062127 ns, rst_n to u_reset_core.u_sync.reset_stage2$_DFF_PN0_/RESETN
    OPEN  clocks       fail slew/func/TT: 62.114 ps (at most 60), u_chain.chain_out_valid_q$_SDFF_PN0_/CLK; 4 of 11797 pins over
    OPEN  electrical   fail slew/func/SS: 1039 pins over; worst u_proj.g_lane[6].u_operand_gate.u_icg/ENA 0.3921 ns (at most 0.32)
    OPEN  drc          fail rule/M6.W.2: 53 of 'Max. vertical width of M6 : 640nm' at (90.18, 71.28) ...; stock blocks have none
    OPEN  rtl          fail registers: 113 of 12149 registers' next states differ from the RTL: u_cov.beat_index[0], ...
    SIGNOFF FAIL irc_node (not signed off)

Lock, design, size, bench, coverage, mutants, gatesim, equiv, structure,
crossings, placement, macros, grid, routing, antenna, power, ir, lvs, corners,
parasitics, sdc, constrained, exceptions and goals passed. The checks marked
FAIL in that run failed only because the open list still named them while
they passed; ``signoff/pending`` was corrected after it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup / hold slack (worst mode and corner)
     - -94.7 ps / -234.5 ps
   * - placed cells, utilization
     - 74,449, 59.5%
   * - clock latency, skew (the early ``chain_out`` branch included), port skew
     - 417 ps, 382 ps, 41 ps
   * - power of the workload, TT (macros at 3 mW each when accessed)
     - 33.8 mW, of which 15.9 mW macros and 4.6 mW clock
   * - static IR drop
     - 1.78% (12.4 mV), limit 3%
   * - router violations, vias, wire length
     - 0, 744,003, 457 mm

The routed layout is drawn in ``routed.png`` (M3 to M7).

Diagnosis and next fixes
------------------------

- Setup at SS: the covariance accumulation (add and saturate in one cycle,
  a ripple chain) is the worst path, as after the clock tree.
- Hold on ``chain_in`` at SS and FF: the second review's case S6. The flow
  repairs hold with one minimum delay; sign-off reads each corner's own.
- Hold in shift: the crossing synchronizers and ``chain_out`` are not repaired
  for the shift mode, whose SDC the flow does not load.
- DRC M6.W.2: 53 markers of M6 wider than 640 nm in vertical runs, which stock
  blocks do not have; the grid's M6 straps are the first suspect.
- rtl: the covariance readout's state registers (``beat_index``, ``beat_kind``)
  and eight COV0 address inputs differ from the RTL in the random runs, while
  equiv (netlist against synthesis) passes. Not yet diagnosed.
- Clock slew of 62 ps at the four ``chain_out`` registers at the end of the
  short branch.

Not done
--------

The three power workloads on the routed netlist, the scan shift simulation on
the final netlist, ``--record``, and an RTL freeze.
