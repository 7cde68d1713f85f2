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
