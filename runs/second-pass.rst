Second full pass
================

The second pass rebuilt the layout from the committed flow, from synthesis to
GDS, on the RTL of commit 49e81ec, and ran the whole sign-off on it. It carries
the fixes that the first pass (``first-pass.rst``) called for.

What changed
------------

- RTL: the ``chain_in`` data register takes the port every cycle instead of
  loading through a gate enabled by ``chain_in_valid`` (49e81ec). The gate's
  enable had to meet setup from the port, which left no room for hold buffers.
- Synthesis keeps state encodings (the FSM pass recoded ``u_cov.beat_kind``
  to three bits, so the ``rtl`` check could not pair 113 registers) and maps
  adders to a Han-Carlson prefix carry (668f159).
- Power grid: the M5 to M8 via stacks keep to 7 rows, so their M6 pads are
  0.534 um tall, under the 640 nm limit of M6.W.2 (8457e53).
- Clock tree: SLVT buffers, a BUFx16f root, and no balancing against the clock
  gates' subtrees (f6f04dc); the ``chain_out`` registers on two branch buffers.
- Routing: setup repaired on global routes, hold on placement estimates; the
  detailed-route session loads the slow corner alone, so that ``chain_in`` is
  repaired against its -200 ps minimum delay at SS (8457e53, 1e16e60).
- Shift SDC: both resets held inactive by case analysis, and the crossings keep
  their functional bound without a hold check.

The clock tree
--------------

After the first tree of this pass the flow measured a mean clock insertion of
513 ps and a maximum of 597 ps at SS. The tree builder had balanced the gates'
subtrees against the ungated registers with chains of up to 15 delay buffers,
and the ``chain_in`` capture registers sat 130 ps after the mean. Since the
5% derate applies to both clock paths, each picosecond of insertion costs the
``chain_in`` window about 0.2 ps. Three settings were tried from the same
placed database, judged on the tree before timing repair (the first tree
after it):

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean (ps, SS)
     - Maximum (ps, SS)
     - Clock buffers
   * - LVT buffers, stock balance (first tree)
     - 513
     - 597
     - 1,623
   * - SLVT buffers
     - 428
     - 485
     - 1,608
   * - SLVT buffers, gates' subtrees not balanced
     - 348
     - 438
     - 1,490

A fourth setting, gate clustering with the stock balance, crashed the tree
builder. The last row was kept. After the tree and its timing repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree
     - Kept tree
   * - setup WNS / TNS (flow, placement estimates)
     - -12.0 / -34.3 ps
     - -1.2 / -4.9 ps
   * - ``chain_in`` at SS (-200 ps): hold / setup
     - -257.0 / +136.2 ps
     - -122.2 / +52.8 ps
   * - ``chain_in`` at FF (-100 ps): hold / setup
     - -165.6 / +235.4 ps
     - -47.6 / +132.0 ps
   * - hold buffers
     - 5,075
     - 10,439
   * - cells
     - 83,482
     - 84,339

The ``chain_in`` figures come from ``checks/chain_in_window.tcl`` on the
clock-tree database, one corner a session.

The flow's own view of routed timing
------------------------------------

The first pass left a gap of 116 ps between the flow's routed slack and
sign-off's. The cause was found: ``extract_parasitics`` annotates nothing in
the timer by itself, so a session that extracted and timed saw no wires. With
the SPEF written and read back for each corner, the flow times the first-pass
layout at -94.7 ps, exactly sign-off's figure, where it had read +21.9 ps.

Routing
-------

Global routing had no overflow (20.3% of the M2 to M7 resources in use).
Setup repair on the global routes took WNS from -60.2 to -21.4 ps. Hold repair
on global routes rerouted each new buffer one at a time and had not finished
after 35 minutes, so hold moved to placement estimates (1e16e60). The
slow-corner session added 1,313 cells of hold repair. The detailed router, at
8 threads, ended with no violation after 96 minutes:

::

    [INFO DRT-0199]   Number of violations = 20704.
    [INFO DRT-0199]   Number of violations = 2627.
    [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

``signoff run signoff/irc_node.toml --record`` on the GDS of ``make finish``,
both modes, every corner (run ``pass2``):

::

    OPEN  slack        29 of 39 items passed
      fail setup/func/SS: -0.020927 ns, u_cov.g_entry[8].value[33]$_DFF_P_/QN to u_cov.u_cov0.u_macro/wd_in[30]; 84 of 24735 endpoints miss
      fail hold/func/SS: -0.080217 ns, chain_in_data[47] to u_chain.input_data[47]$_DFF_P_/D; 51 of 24590 endpoints miss
      fail hold/func/FF: -0.042847 ns, chain_in_data[20] to u_chain.input_data[20]$_DFF_P_/D; 423 of 24590 endpoints miss
      fail output_hold/shift/SS: -0.11708 ns, u_chain.chain_out_data_q[21]$_DFF_P_/QN to chain_out_data[21]; 49 of 197 endpoints miss
      fail hold/shift/FF: -0.029382 ns, u_whiten.g_lane[1].operand_y[23]$_DFF_P_/QN to u_contrib.g_entry[1].g_lane[3].u_lane.q[31]$_DFF_P_/SI; 374 of 24588 endpoints miss
    OPEN  clocks       13 of 16 items passed
      fail port_skew/func/SS/clk: 0.10298 ns (at most 0.05), u_bcast.port_hunting$_SDFF_PN1_/CLK at 0.2062, mean 0.3091; 60 of 566 port registers over
    FAIL  crossings    fail other/rst_n: rst_n, ring_rst_n: matches no crossing that an earlier entry has not taken
    SIGNOFF FAIL irc_node (not signed off): 22 passed; failed: rtl, crossings, drc, electrical, record; open: slack, clocks

The ``rtl``, ``drc``, ``electrical`` and ``record`` checks failed only because
the open list still named them; each passed. ``crossings`` failed on the
configuration: with both resets held by case analysis in shift, the entry for
the reset in shift mode matched nothing, and was removed. The open list and the
configuration were then corrected, and the run was made again (``pass3``,
below).

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - setup WNS at SS
     - -94.7 ps (671 endpoints)
     - -20.9 ps (84)
   * - hold on ``chain_in``, SS / FF
     - -156.7 / -83.3 ps
     - -80.2 / -42.8 ps
   * - hold in shift, worst away from ``chain_out``
     - -234.5 ps
     - -29.4 ps
   * - clock slew at TT
     - 62.1 ps
     - 42.8 ps
   * - slew pins over the limit at SS
     - 1,039
     - 0
   * - DRC markers beyond a stock block's
     - 53 (M6.W.2)
     - 0
   * - registers that differ from the RTL
     - 113
     - 0
   * - mean clock arrival at SS, port skew
     - 417 ps, 41 ps
     - 309 ps, 103 ps
   * - static IR drop
     - 1.78%
     - 2.01% (14.1 mV)
   * - power of the workload at TT (macros at 3 mW each when accessed)
     - 33.8 mW
     - 34.6 mW, of which 15.9 mW macros and 5.1 mW clock
   * - placed cells, utilization
     - 74,449, 59.5%
     - 81,997, 62.8%
   * - wire length, vias
     - 457 mm, 744,003
     - 470 mm, 787,591

The run made again on the same layout with the corrected list and
configuration (``pass3``, recorded in ``signoff.csv``):

::

    PASS  crossings    ...
    OPEN  slack        29 of 39 items passed
    OPEN  clocks       13 of 16 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN irc_node (not signed off): 26 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed but ``slack`` and ``clocks``, whose misses are the ones
above and stand in ``signoff/pending``.

The rtl check now pairs every register; 51 of 37,320 compare points of the
projection's partial products rest on 20,000 random cycles rather than a proof.

Project checks on the final database
------------------------------------

- ``make power-ratios`` (extracted wires of the views, TT):

  ::

      POWER_RATIO workload 18.491 mW standard cells (sequential 4.706, combinational 9.030, clock 4.755; macros 0.870 left out), 100.0% of pins from the VCD
      POWER_RATIO idle 1.950 mW standard cells, 10.5% of full load, limit 15%: ok (100.0% of pins from the VCD)
      POWER_RATIO partial 6.312 mW standard cells, 34.1% of full load, limit 45%: ok (100.0% of pins from the VCD)
      POWER_RATIO PASS

- ``checks/scan_shift/run.sh`` on the final netlist: 9 chains, ``SCAN_SHIFT PASS``
  (chain 8: 487 flops, 1,184 bits compared, no mismatch).
- ``checks/slvt_share.py``: 7.5% of 81,997 cells; ``checks/utilization.py``:
  62.4%; ``checks/four_state/run.sh``: pass.
- ``checks/chain_in_window.tcl`` with the views' SPEF: SS hold -81.2 ps with
  setup +35.6 ps, FF hold -31.8 ps with setup +147.1 ps.
- ``make views`` wrote the LEF abstract, the netlist, the SPEF, the SDCs, the
  GDS and Liberty for SS and FF, one corner a session.

Still open
----------

- ``chain_in`` hold at every corner (review T1, T2): an early capture branch at
  the west pins, or a shorter tree, and leads derived from the built tree.
- Port skew (T4): delay buffers on the early port registers' clock pins.
- Setup into COV0 and COV1 (-20.9 ps): the SRAM's typical view is derated by
  10%, and the write data is a saturating add of the old word.
- Hold misses of up to -29.4 ps at FF after routing: ``make eco`` repairs hold
  on extracted wires. On this database it found 1,108 endpoints and inserted
  613 buffers. Its detailed route was killed when the machine ran out of
  memory beside the whole sign-off run (26.8 GB at 20% of its first
  iteration). Run again alone, it reported 912,723 violations at 30% of its
  first iteration and was stopped. The script's step that removes the old
  wires of the changed nets found none to remove (``ECO_REPORT nets to route
  again: 0``), so the router met the new buffers against the old wires; that
  step is the next thing to fix. The stage has not completed, and the GDS
  above does not include it.
- The root buffer away from the ``clk`` pin (T3).
