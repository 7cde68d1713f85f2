Integration notes
=================

The node is placed 64 times, as four chains of sixteen. These notes are for the
chip's integrator: how the copies are joined, what each copy expects of its
neighbours, and which figures of the hard macro must be carried into the chip's
own sign-off.

Joining a chain
---------------

- ``chain_out_*`` of node *k* drives ``chain_in_*`` of node *k+1* directly,
  with no register between them. The head's ``chain_in_*`` is tied low; the
  head ignores it anyway.
- ``bcast_out_*`` of node *k* drives ``bcast_in_*`` of node *k+1*. The root
  drives the head's ``bcast_in_*``. The tail's ``bcast_out_*`` is left open.
- ``ring_out_*`` of one node drives ``ring_in_*`` of the next. The four chains
  may share one ring; a packet's hop count is the number of nodes between the
  ring's entry and the addressed node.
- Only the tail's ``cov_*`` is used. Other nodes keep ``cov_valid`` low;
  ``cov_ready`` of a non-tail node should be tied low.
- Every node of a chain must receive element *n* on ``ant_*`` and ``rec_*`` in
  the same cycle. The chain schedule assumes it.
- ``scan_en`` and ``scan_mode`` are low in functional use.

Configuration sequence
----------------------

After power-up, with both resets released:

1. Write PLACEMENT (position, tail) and the FRAME and RS_MASK shadows of every
   node, with ``enable`` clear.
2. Write the projection matrices through PRJ_ADDR and PRJ_DATA0 to PRJ_DATA3
   (four words a subband).
3. Send APPLY with the first slot's number, at least one slot ahead.
4. Send FACTOR frames for that slot before its SLOT frame, and more than 64
   cycles after the previous SLOT frame.
5. Write FRAME with ``enable`` set and APPLY it for the slot at which the node
   joins.

To change projection matrices, disable the node with an APPLY, write them, and
enable it again; a PRJ write while enabled is refused and flagged.

Timing at the boundary
----------------------

- ``chain_out_*`` is timed from the clock pin: 650 ps outside, 350 ps inside
  the node including clock insertion. The 49 ``chain_out`` registers sit on a
  short, ungated clock branch close to the east-edge ``clk`` pin, so they
  launch earlier than the rest of the node's registers.
- ``chain_in_*`` is therefore launched early by the upstream node. The SDC
  gives it a negative minimum input delay, set for each corner from the
  upstream node's early branch at that corner, and hold is repaired against it.
- The other ports are timed against the mean clock arrival at the node's
  registers, as the port budgets of the specification say.
- The chip's clock tree must deliver ``clk`` to every node of a chain with a
  skew that the unretimed hop can absorb; the node's own budgets leave none
  for it.

Power
-----

- The supply pins are the M9 straps of the node's mesh. The node's static drop
  is one share of the chip's 3% per rail; the chip's own grid must hold its
  share to the rest.
- Standard-cell power depends strongly on the workload: only the tail runs the
  covariance unit, and a node with no elements keeps only its valid flops,
  the ``chain_in`` data register, counters and ring domain clocked.
