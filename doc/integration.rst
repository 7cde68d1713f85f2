Integration notes
=================

The chip places ``irc_node`` 64 times, as four chains of sixteen. Each copy is
the same hard macro, 195.912 x 163.62 um, and only its ring registers tell the
copies apart. These notes are for the integrator. They say how copies are
joined and configured, and which figures of the macro the chip's own timing,
grid and test must respect.

Every figure names the run it comes from. "Final" is the database of ``make
signoff`` on the repaired RTL, built from an empty folder at commit 54d8527
and resumed from the threshold-voltage stage at 669eeed, and its hand-off
views from ``make views`` (run record The chain_in lead). "Flat" is ``make check-hop-flat`` on
its netlist and extracted wires.

Joining a chain
---------------

Node *k* of a chain (position 0 is the head, 15 the tail) connects as below.
The chain and broadcast pins of the east edge stand at exactly the heights of
their partners on the west edge, so each hop is a straight wire on M4.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Connection
   * - ``chain_out_*``
     - east
     - ``chain_in_*`` of node *k+1*, no register between. The head's
       ``chain_in_*`` is tied low; the head ignores it.
   * - ``bcast_out_*``
     - east
     - ``bcast_in_*`` of node *k+1*. The root drives the head's ``bcast_in_*``;
       the tail's ``bcast_out_*`` is left open.
   * - ``cov_*``
     - east
     - the root, from the tail only. Other nodes keep ``cov_valid`` low, and
       their ``cov_ready`` must be tied low.
   * - ``ant_*``, ``rec_*``
     - south
     - the chip's front end and channel estimator, one stream a node
   * - ``ring_out_*``
     - north
     - ``ring_in_*`` of the next node on the ring. The four chains may share
       one ring.
   * - ``clk``
     - east
     - the chip's core clock tree (see Clocks and boundary timing)
   * - ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_*``
     - north
     - the chip's ring clock, resets and test control

The chain is aligned by time, not by fill level. Every node of a chain must
receive element *n* on ``ant_*`` in the same cycle, and reconstruction element
*n* on ``rec_*`` in the same cycle, because node *k* sends layer *l* of
element *n* on ``chain_out`` in cycle ``t_n + 48 + 4k + rank(l)``, where
``t_n`` is the cycle in which the element arrived (Elderberry-IRC node
specification, Chain schedule). The front end must therefore give the 16
streams of a chain equal pipeline depth. A beat that reaches a node in any
other cycle passes unchanged and is counted as STRAY, while the cycle it
should have filled adds zero and counts as MISS.

A ring packet's hop count is the number of nodes between the ring's entry and
the addressed node, and each node forwards a byte 2 ring cycles later
(Elderberry-IRC node interface, Configuration ring).

Frame timing
------------

The root sends three kinds of frames on the broadcast, which every node
repeats 3 cycles later. A node at position *k* sees a header 3*k* cycles
after the head, and every rule below is stated in the cycle *h* at which the
header passes the head. The 64-cycle lead makes the decision the same cycle of
the chip in every node, since the tail sees the header 45 cycles after the
head.

.. list-table::
   :header-rows: 1

   * - Frame
     - Effect
     - Rule for the root
   * - SLOT(*s*)
     - Slot *s* starts at the first ``ant_*`` element in cycle ``h + 64`` or
       later, in every node at once. A pending configuration for slot *s*
       becomes active there.
     - The header enters the head at least 64 cycles before element 0 of
       slot *s*. A second SLOT frame replaces the first in every node if its
       header enters the head at least 47 cycles before the first slot's
       element 0.
   * - RSMARK(*s*)
     - The first ``rec_*`` element in cycle ``h + 64`` or later is the slot's
       first reconstruction. Descriptors of older slots are dropped there.
     - The header enters at least 64 cycles before the first reconstruction of
       slot *s*, and late enough that every reconstruction of older slots
       arrives before ``h + 64``.
   * - FACTOR(*f*)
     - The factors of slot *f* are written into bank ``f mod 2``.
     - Refused and flagged REFUSED when ``f mod 2`` equals the parity of the
       last SLOT frame's slot, or when its header follows that SLOT header by
       less than ``68 + FOLD`` cycles, 76 at ``FOLD`` 8. The factors of slot
       *s+1* are therefore sent between 76 cycles after the header of
       SLOT(*s*) and the header of SLOT(*s+1*). The 12 cycles past the start
       of slot *s* let the elements of slot *s-1* read bank ``(s+1) mod 2``
       before it is written.

Every frame is contiguous, with ``bcast_in_valid`` high on every beat; a gap
aborts it. Frames may follow each other without a gap. The rules come from the
Elderberry-IRC node specification (sections Slot start, Reference-signal
storage and reconstruction, and Broadcast) and the frame formats from the
Elderberry-IRC node interface (Broadcast frames).

Configuration sequence
----------------------

After both resets are released (see Resets), software configures each node
through the ring:

1. Write PLACEMENT (position *k*, and the tail bit in node 15 only), FRAME with
   ``enable`` clear, and RS_MASK.
2. Write the projection matrices through PRJ_ADDR and PRJ_DATA0 to PRJ_DATA3,
   four words a subband (word address ``4 * subband + layer``). The write of
   PRJ_DATA3 sends the word across, and a node takes it only while disabled,
   which it is after a core reset.
3. Send FACTOR frames for the first slot. Before the first SLOT frame after a
   core reset no frame is refused.
4. Write FRAME with ``enable`` set and APPLY with the first slot's number, at
   least one slot ahead of that slot's SLOT frame. APPLY also sets the
   placement at once.
5. Send SLOT frames from then on, and FACTOR frames for each following slot in
   the window of the table above.

A write to APPLY, PRJ_DATA3 or CLEAR while the crossing is busy is refused
and sets flag BUSY, so software waits for STATUS bit 20 to clear between two
of them. To change projection matrices, disable the node with an APPLY, write
them, and enable it again with a later APPLY. Register fields are listed in the
Elderberry-IRC node interface (Registers).

Resets
------

Both resets are asynchronous and active low, and each domain is released
through its own two-flop synchronizer and reset tree (Elderberry-IRC node
specification, Resets). The domain's clock must run while its reset is low.

.. list-table::
   :header-rows: 1

   * -
     - ``rst_n`` (core, ``clk``)
     - ``ring_rst_n`` (ring, ``ring_clk``)
   * - Minimum pulse
     - 2 ``clk`` cycles (2 ns)
     - 2 ``ring_clk`` cycles (40 ns)
   * - From the first edge *F* with reset low
     - ``ant_*``, ``rec_*``, ``chain_in`` and ``bcast_in`` beats are refused;
       ``chain_out``, ``bcast_out`` and ``cov`` valids are low
     - ring bytes are refused; ``ring_out_valid`` is low
   * - After the first edge *R* with reset high
     - beats are accepted from the cycle that begins at edge *R + 4*; the
       broadcast port ignores beats, and forwards none, until
       ``bcast_in_valid`` has been low in a cycle at or after *R + 4*
     - bytes are accepted from ring cycle *R + 4* on, once ``ring_in_valid``
       has been low in a cycle at or after *R + 4*
   * - Cleared
     - placement, active and pending configuration (the node is disabled),
       elements in flight, sample and descriptor pointers, contributions,
       flags, counters and any readout
     - shadows, any partly received packet and the ring side of the crossing
   * - Kept
     - contents of all five SRAMs, the ring's shadows
     - the core keeps running on its active and pending sets
   * - To rejoin
     - APPLY with a target slot; the node runs from that slot's SLOT frame
     - rewrite the shadows that the next APPLY needs

At power-up both resets are held low with both clocks running and ``scan_en``
and ``scan_mode`` low, for at least the longer pulse, and may then be released
in either order.

While a node is in core reset, its ``chain_out_valid`` is low, so the nodes
downstream add zero in its beats' cycles and count MISS. From edge *R + 4* it
passes the chain through until it rejoins. A ring reset cuts the ring in the
same way, so packets for nodes beyond it must be sent again.

Clocks and boundary timing
--------------------------

``clk`` enters on the east edge, on M4 at 35.48 um from the south edge,
between the broadcast and chain pins. ``ring_clk`` enters on the north edge,
on M5 at 30.30 um from the west edge. The 49 ``chain_out`` registers hang on
a short, ungated branch near the ``clk`` pin, ahead of the balanced tree,
because ``chain_out`` is timed from the clock pin with 350 ps of its 1 ns
inside the node. Every other port is timed against the mean clock arrival at
the registers.

.. list-table::
   :header-rows: 1

   * - Figure (``clk``)
     - SS
     - TT
     - FF
     - Source
   * - mean clock arrival, as sign-off's ``clocks`` check takes it
     - 297.0 ps
     - 234.5 ps
     - 201.5 ps
     - final, sign-off ``clocks``
   * - earliest register (``chain_out`` branch), nominal
     - 158.0 ps
     - 130.0 ps
     - 111.5 ps
     - final, nominal model, ``min_clock_tree_path``, rising edge
   * - latest register, nominal
     - 376.8 ps
     - 298.7 ps
     - 260.2 ps
     - final, nominal model, ``max_clock_tree_path``, rising edge
   * - earliest ``chain_out`` change after the ``clk`` pin, into 10 fF
     - 236.1 to 241.2 ps
     - 178.8 to 182.4 ps
     - 147.0 to 149.7 ps
     - final views, early Liberty, at 10 fF
   * - ``chain_in`` hold after the ``clk`` pin, largest
     - 114.9 ps
     - 106.3 ps
     - 100.1 ps
     - final views, Liberty
   * - ``chain_in`` lead *L* derived from the tree at a 10 fF hop
     - 59.4 ps
     - 63.1 ps
     - 66.7 ps
     - final, ``checks/chain_in_window.tcl``
   * - ``chain_in`` minimum input delay in the SDC
     - -62 ps
     - -68 ps
     - -70 ps
     - ``constraints/irc_node_chain_in.sdc``
   * - ``chain_in`` pin capacitance
     - 0.68 to 1.26 fF
     - 0.71 to 1.29 fF
     - 0.76 to 1.34 fF
     - final, Liberty

The ``ring_clk`` mean arrival is 140.8 ps at SS, 106.3 ps at TT and 88.1 ps at
FF (final, sign-off ``clocks``).

The ``chain_out`` launch stands six SLVT delay buffers later than the root
buffer, on two LVT branch buffers, and its registers and port buffers are
SLVT (SDFHx4 and BUFx6f), so
the earliest register arrives later than the 100 to 120 ps of the plan.

The chip's tree must deliver ``clk`` to the pins of adjacent nodes of a chain
within 25 ps of each other, in either direction and at every corner. This is
the allowance inside the ``chain_in`` lead: *L* is the node's mean arrival,
less the earliest ``chain_out`` change at the upstream pin, plus 25 ps. The
earliest change is taken with 10 fF on the hop, and each ``chain_out`` net of
the chip must carry at least 10 fF, wire and the next node's pin together: a
lighter hop switches earlier and spends part of the allowance. The leads in the
SDC must be at least the derived ones, which ``make chain-window`` checks. The
``ring_clk`` pins of adjacent nodes take the same 25 ps.

The derived leads stand 2.6 ps (SS), 4.9 ps (TT) and 3.3 ps (FF) under the
SDC's on the final database. A change that launches ``chain_out`` earlier
fails ``make chain-window`` once a derived lead passes the SDC's. The window
check is harsher than the hop itself: its minimum input delay counts from the
early, derated arrival of the reference register, so it reads +6.4 ps at FF
where the flat hop reads +17.9 ps (Chain hop below).

The budgets outside the node, in the functional mode, are:

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the node
     - Counted from
   * - ``chain_out_*``
     - 650 ps
     - the node's ``clk`` pin
   * - ``chain_in_*``
     - 650 ps
     - the node's mean clock arrival
   * - ``bcast_in_*``, ``bcast_out_*``
     - 500 ps
     - the mean clock arrival
   * - ``ant_*``, ``rec_*``
     - 450 ps
     - the mean clock arrival
   * - ``cov_*``
     - 400 ps
     - the mean clock arrival
   * - ``ring_*``
     - 8 ns of 20 ns
     - the mean ``ring_clk`` arrival

The hop wire and the skew between the two ``clk`` pins share what the
``chain_out`` and ``chain_in`` budgets leave between them.

Timing views
------------

Each corner has two Liberty files. ``irc_node_CORNER_early.lib`` is read
with ``read_liberty -min`` and serves hold, ``irc_node_CORNER_late.lib`` is
read with ``-max`` and serves setup. ``write_timing_model`` writes nominal
delays only, and a derate that the top applies to a setup or hold arc cannot
stand in for the block's, since such an arc is the difference of a clock path
and a data path. So the views session times every port arc of the block again
and ``flow/view_liberty.py`` writes those figures into the model's arcs.

.. list-table::
   :header-rows: 1

   * - Item
     - In the views
   * - Derates, 5% on cells and wires, 10% on the SRAMs
     - yes, in every setup, hold and clock-to-output arc; the clock tree arcs
       are scaled by 0.95 and 1.05
   * - Clock uncertainty
     - no: the top applies its own (30 ps setup, 8 ps hold in the block)
   * - Reconvergence credit
     - the block's own, which is zero on every port arc, since each arc has
       one clock path; the top takes its own credit
   * - Clock pin
     - an ideal edge, as in ``write_timing_model``
   * - Input edge of the hold arcs
     - a step, the harshest for hold
   * - Input edge of the setup arcs
     - the slowest edge of the node's own ``chain_out`` outputs into the 10 fF
       of the port budgets: 21.9 ps at SS, 15.0 ps at TT, 11.6 ps at FF. Every
       data input carries it as ``max_transition``
   * - The two reset inputs
     - their only arcs are the one-cycle bounds of the reset synchronizers,
       kept as the model writes them

The margin that each corner folds into the model's arcs, the new figure less
the nominal one, is below. Besides the derates it holds the input edges above,
and the early clock-to-output arcs also take the shortest path to each output,
where the nominal model gives one table for both.

.. list-table::
   :header-rows: 1

   * - Arcs
     - SS
     - TT
     - FF
   * - ``chain_in`` hold
     - +18.5 to +20.0 ps
     - +14.6 to +15.5 ps
     - +12.4 to +13.1 ps
   * - ``chain_in`` setup
     - +23.3 to +25.4 ps
     - +17.5 to +19.1 ps
     - +14.4 to +15.5 ps
   * - ``chain_out`` early clock-to-output
     - -28.2 to -21.0 ps
     - -20.0 to -15.1 ps
     - -15.2 to -11.6 ps
   * - ``chain_out`` late clock-to-output
     - +12.6 to +19.6 ps
     - +9.5 to +14.2 ps
     - +7.8 to +11.2 ps
   * - every port, hold
     - +3.5 to +26.2 ps
     - +2.8 to +19.8 ps
     - +2.3 to +16.3 ps
   * - every port, setup
     - +9.9 to +33.8 ps
     - +6.7 to +24.7 ps
     - +4.9 to +22.8 ps
   * - every port, early clock-to-output
     - -139.9 to -18.1 ps
     - -93.9 to -12.8 ps
     - -67.9 to -9.7 ps
   * - every port, late clock-to-output
     - +8.5 to +44.4 ps
     - +6.2 to +30.8 ps
     - +4.8 to +24.0 ps

Figures are from the final views (``build/irc_node/views_model``).
``make check-views`` times every arc again on the routed database with the
views' SPEF and fails where a view is kinder than that timing by more than
0.01 ps, the rounding of the Liberty text.

Chain hop
---------

``make check-hop-flat`` joins two copies of the final netlist, each with its
own extracted wires, by their chain, broadcast and ring ports, and times them
with the block's derates, uncertainty and reconvergence credit. The late
node's ``clk`` pin is 25 ps behind the other's, either way, and the hop wire
is swept from no delay up to what the port budgets leave (300 ps on the
chain). This is the reference for the hop; ``make check-hop`` times the same
two nodes on the views.

.. list-table::
   :header-rows: 1

   * - Chain hop, worst slack
     - Flat, 10 fF
     - Flat, pin alone
     - Views, 10 fF
     - Views, pin alone
   * - setup at SS
     - +373.3 ps
     - +383.1 ps
     - +372.0 ps
     - +378.9 ps
   * - hold at SS
     - +93.7 ps
     - +85.1 ps
     - +89.5 ps
     - +83.5 ps
   * - hold at TT
     - +44.1 ps
     - +37.9 ps
     - +41.1 ps
     - +36.7 ps
   * - hold at FF
     - +17.9 ps
     - +13.3 ps
     - +15.7 ps
     - +12.4 ps

"10 fF" is the hop wire and the next node's pin together, and "pin alone" is
that pin with no wire. The broadcast and ring hops, with the pin alone, hold
at least 24.5 ps in every case (flat). The views read every hop harsher than
the flat netlists, by 0.9 to 5.0 ps, which ``make check-hop-agreement`` holds
to 20 ps, because their setup and hold arcs are single figures taken at the
harshest input edge.

Each ``chain_out`` to ``chain_in`` hop of the chip must carry at least 10 fF,
wire and pin together. On M4, at the kit's 0.189 fF/um, that is at least
49.3 um of wire for the lightest ``chain_in`` pin (0.68 fF at SS) and 45.8 um
for the heaviest (1.34 fF at FF), so the chip routes every chain hop with at
least 50 um of M4 or the same capacitance on another layer. The straight hop
across the 4 um gap between two nodes is about 0.8 fF.

A lighter hop switches the upstream output earlier, but the strong port buffer
keeps the difference small: with the pin alone the hop holds +13.3 ps at FF
with 25 ps of skew, 4.6 ps under the 10 fF hop. ``make check-hop-flat`` fails
when that bare-pin hold at FF falls under -0.3 ps.

Scan
----

In scan shift, ``scan_mode`` and ``scan_en`` are high, both resets are held
high and both clocks run at 10 ns. The reset synchronizers are bypassed in
``scan_mode``, and their four flops are on no chain. Every scan flop is
stitched from its inverting output, so a chain of odd length returns its data
inverted.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
     - Output
   * - 0 to 6
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 1,447 each
     - inverted
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``clk``
     - 1,446
     - as shifted in
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 487
     - inverted

The lengths are those of the final netlist, from ``checks/scan_shift/run.sh``
in the final run. Each chain keeps
the flops of one clock gate together. Chain 7 ends on the ``chain_out``
registers.
Scan ports are timed with 4 ns outside the node in shift.

Placement
---------

- Every node stands in R0 or MX. Both keep the chain on the west-to-east axis
  and the M9 supply straps on their x positions. MY and R180 put
  ``chain_out`` on the west edge and move the straps, so they are not used.
- All nodes of one chain share one orientation, so the chain and broadcast
  pins of neighbours line up. Two chains in adjacent rows can use R0 and MX to
  face their south edges (``ant_*`` and ``rec_*``, 258 pins) onto one channel.
- The chip keeps its standard cells 2 um away from every edge of a node, the
  keep-out that the node keeps around its own SRAMs. Adjacent nodes of a chain
  therefore stand at least 4 um apart, and the gap carries the clock wire to
  ``clk``, the tie of ``cov_ready`` and the straight hop wires on M4. Nodes
  cannot abut, because the ``clk`` pin would then be closed off by the
  neighbour's obstruction.
- The node's abstract obstructs M1 to M9 over the whole outline, so the chip
  routes no signal across a node.

These rules rest on the node's own abstract and timing views. No chip-level
placement has checked them yet.

Power
-----

The supply pins are the node's M9 straps: nine for VDD and nine for VSS,
1.6 um wide at a pitch of 21.6 um, running the full height of the node. The
chip's grid connects to them from above.

The static drop limit of the specification is 3% on each rail, from the chip's
supply to every cell, with 3 mW for each SRAM. The node's share is what its own
grid drops from the straps: 2.20% on VDD (15.4 mV) and 2.19% on VSS (15.3 mV)
at TT with the workload's activity (final, sign-off ``ir``), with every strap
held at the supply along its length. The chip's grid down to the straps must
therefore drop no more than 0.80% on VDD and 0.81% on VSS at each node.

.. list-table::
   :header-rows: 1

   * - Power of one node
     - Figure
     - Source
   * - full load at TT, standard cells
     - 18.43 mW
     - final, ``make power-ratios`` on the routed database with extracted wires
   * - idle at TT, standard cells
     - 2.23 mW (12.1% of full load)
     - as above
   * - partial load at TT, standard cells
     - 6.49 mW (35.2% of full load)
     - as above
   * - full load at TT, SRAMs at 3 mW each
     - 34.55 mW
     - final, sign-off ``power``
   * - full load at SS, SRAMs at 3 mW each
     - 32.76 mW (standard cells 16.89 mW)
     - final, ``make power-ratios``

Full load is the tail's workload. Fifteen of the sixteen nodes never run the
covariance unit and draw less. Every SRAM counts 3 mW whether or not it is
accessed, as the static drop analysis takes it, and the SRAM figures rest on
typical-only views, so they are estimates.
