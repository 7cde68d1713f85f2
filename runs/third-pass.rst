Third full pass
===============

The third pass rebuilt the layout from synthesis on the RTL of commit 4563157,
with the flow of commit bb2a584 and the ECO stage in the chain to the GDS, and
ran the whole sign-off on it. It takes the open classes of the second pass
(``second-pass.rst``) one at a time.

What changed
------------

- RTL after freeze (Design review, changes after freeze, C1): the covariance
  accumulators store the saturated sum, and the sums for COV0 and COV1 are
  registered one cycle before each SRAM write.
- Scan (C2): each chain keeps the flops of one clock gate together.
- Clock tree: the root buffer stands at the ``clk`` pin and feeds both
  ``chain_out`` branch buffers through a delay buffer; port registers more
  than 40 ps ahead of the mean get delay buffers on their own clock pins.
- Constraints: the ``chain_in`` minimum input delays stand in their own file,
  one lead per corner, and the flow's sessions take the largest.
  ``checks/chain_in_window.tcl`` derives the leads on the routed database. The
  shift SDC times ``chain_out`` from the clock pin.
- Routing: hold is repaired after global route with a 15 ps margin, at both
  corners in both modes; the detailed-route session only routes.
- ECO stage: the routed wires are extracted in a session of their own, then
  the stage delays ``chain_out`` further while its setup slack allows, gives
  the ``chain_in`` capture registers back clock delay within 45 ps of the mean,
  swaps threshold voltages for setup, repairs hold with a 5 ps margin, and
  routes again only the nets of changed cells. ``make finish`` reads its
  database.
