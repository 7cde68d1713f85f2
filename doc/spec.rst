Elderberry-IRC node specification
=================================

The node ``irc_node`` is the interference-whitening stage of the 64-antenna uplink
chip. It serves four antennas of one four-layer group. On reference-signal (RS)
symbols it subtracts the channel estimator's reconstruction from the stored
received samples, projects the residual onto the four layers and adds the result
into the chain. The tail node of a chain accumulates the 4x4 covariance of the
chain sum per subband and sends it to the root. On data symbols the node
projects the samples, applies the whitening factor broadcast by the root and adds
the result into the chain. The chip has four chains of sixteen nodes.

This document is the reference for the RTL, the Python model and the testbench.
Ports, registers, frame formats and the outcome of every contention are given in
the interface document (Elderberry-IRC node interface). The implementation is a
single hard macro in ASAP7 at 1.0 GHz.

Conventions
-----------

- Cycle *c* of ``clk`` is the period that begins at rising edge *c*. An input
  "in cycle *c*" is presented during cycle *c* and captured at edge *c+1*. An
  output "in cycle *c*" is launched by edge *c* and valid during cycle *c*.
- All numbers are two's complement unless marked unsigned.
- ``round(v, s)`` is ``floor((v + 2**(s-1)) / 2**s)``: add half and shift right
  arithmetically.
- ``sat(v, w)`` clamps *v* to ``[-2**(w-1), 2**(w-1) - 1]``.
- A complex value is written (re, im). In every packed field the real part is in
  the lower bits.
- ``FOLD`` (cycles per processed element) is 8. It is the package constant
  ``irc_pkg::FOLD`` and may be set between 7 and 10.
- ``D`` (``ELEMENT_LATENCY``) is 48 cycles, at every ``FOLD``.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Packing
   * - Antenna sample
     - 16-bit I and Q
     - antenna *a* in bits ``[32a+31:32a]``, I in the lower half
   * - Reconstruction
     - as the sample
     - as the sample
   * - Residual
     - 17-bit I and Q, exact difference
     - internal
   * - Projection coefficient
     - 12-bit I and Q, 1.0 = 2048
     - PRJ word: antenna *a* in bits ``[24a+23:24a]``, real in the lower 12
   * - Whitening factor entry
     - 16-bit, 1.0 = 16384
     - see FACTOR frames in the interface document
   * - Chain value
     - 24-bit I and Q, saturating
     - ``[23:0]`` real, ``[47:24]`` imaginary
   * - Covariance entry
     - 32-bit, saturating
     - see the readout in the interface document

Arithmetic
----------

Projection
~~~~~~~~~~

For an element with input vector *x* (four complex values: the samples of a data
element, sign-extended to 17 bits, or the residuals of an RS element) and the
projection matrix *P* of its subband (four rows, one a layer, of four complex
coefficients, one an antenna):

- ``acc_l = sum over a of P[l][a] * x[a]``, complex and exact (at most 32 bits).
- ``y_l = sat(round(acc_l, 8), 24)``, real and imaginary parts separately.
- ``y_l = 0`` for every layer that is not in the element's layer mask.

Residual: ``r[a] = sample[a] - reconstruction[a]``, exact in 17 bits, per part.

Whitening
~~~~~~~~~

Data elements only. The factor *L* of the element's subband is lower triangular
with real diagonal entries ``L00 L11 L22 L33`` and complex entries ``L10 L20 L21
L30 L31 L32``:

- ``w_i = L_ii * y_i + sum over j < i of L_ij * y_j``, complex and exact.
- ``z_i = sat(round(w_i, 14), 24)``, per part.

RS elements are not whitened: ``z_i = y_i``.

Chain add
~~~~~~~~~

``out = sat(in + z_l, 24)`` per part, where *in* is the chain input beat or zero.

Covariance
~~~~~~~~~~

At the tail, for each processed RS element, *s* is the vector of the tail's
chain sums (after its own add and saturation) for the active layers, with zero
for inactive layers. The sixteen entries, in this order (*q* = 0 to 15):

- q0 to q3: ``s_i.re * s_i.re + s_i.im * s_i.im`` for i = 0 to 3.
- q4 to q15: the pairs (i, j) = (1,0), (2,0), (2,1), (3,0), (3,1), (3,2),
  numbered p = 0 to 5. q(4 + 2p) and q(5 + 2p) are the real and imaginary parts
  of ``s_i * conj(s_j)`` for the p-th pair, ``s_i.re*s_j.re + s_i.im*s_j.im``
  and ``s_i.im*s_j.re - s_i.re*s_j.im``.

Each exact term *e* becomes ``t = round(e, 16)``. Per subband and symbol the node
keeps ``acc_q``: at an element marked first of its subband ``acc_q = sat(t_q,
32)``, otherwise ``acc_q = sat(acc_q + t_q, 32)``. At an element marked last of
its subband the subband is written back: ``mem_q = acc_q`` in the slot's first
RS symbol, otherwise ``mem_q = sat(mem_q + acc_q, 32)``. Entries 0 to 7 are kept
in COV0 and 8 to 15 in COV1, at word address equal to the subband, entry *q* in
bits ``[32(q mod 8)+31 : 32(q mod 8)]``.

Slot structure
--------------

A slot has ``symbols`` symbols (1 to 14). A symbol has ``12 * prbs`` elements
(prbs 1 to 273). Element *e* of a symbol belongs to subband ``floor(e / (12 *
sb_size))`` (sb_size 1 to 15 PRBs). The subband count ``ceil(prbs / sb_size)``
must not exceed 64. Symbol *y* is an RS symbol when bit *y* of ``rs_mask`` is set.
The slot's first and last RS symbols are the lowest and highest set bits of
``rs_mask`` below ``symbols``. A slot with RS symbols must have at least one
active layer in the tail, since the covariance readout is timed from the last
active layer's beat.

Slot start
~~~~~~~~~~

The root sends a SLOT frame once a slot. A node at position *k* sees its header
``3k`` cycles after the head. If the node sees the header of SLOT(s) in cycle
*h*, the slot starts at cycle ``S = h + 64 - 3k``, the same cycle of the chip in
every node. The first element on ``ant_*`` in cycle *S* or later is element 0 of
symbol 0 of slot *s*. At that element:

- a pending configuration whose target slot is *s* becomes the active one;
- the node runs slot *s* if the active configuration is enabled, and otherwise
  is in pass-through.

A reconstruction in the cycle of element 0 sees the state before the start.
Elements accepted before the start are processed and sent, also when the node
then goes to pass-through.

A node without placement (after a core reset, before the first APPLY) ignores
SLOT and RSMARK frames. A SLOT frame whose header the node sees two or more
cycles before the previous slot's element 0 replaces it.

Element stream while running
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each element on ``ant_*`` advances the element counter, in order through the
symbols of the slot. An element of an RS symbol is stored in SMP; an element of
a data symbol is processed. After the last element of the last symbol the node
ignores ``ant_*`` until the next slot start. In pass-through the node ignores
``ant_*`` and ``rec_*``, stores nothing and forwards the chain.

Rate rules
~~~~~~~~~~

- An element on ``ant_*`` less than ``FOLD`` cycles after the previous accepted
  ``ant_*`` element is dropped: not stored or processed, counted in DROP, and it
  still advances the element counter. An element dropped by the processing
  window below does not count as accepted here.
- On ``rec_*`` only the processing window applies. A dropped reconstruction
  still takes its stored sample.
- A processed element (a data element on ``ant_*``, or a reconstruction element
  paired with a stored sample) less than ``FOLD`` cycles after the previous
  accepted processed element is dropped and counted in DROP. When a data
  element and a reconstruction element arrive in the same cycle, the data
  element is taken. A data element dropped by the ``ant_*`` rule does not take
  the cycle from a reconstruction.
- Accepted elements are processed in the cycle they arrive: this cycle is the
  element's window start *t*.

Reference-signal storage and reconstruction
-------------------------------------------

SMP is a circular buffer of 256 samples. The first element of an RS symbol that
the rate rules do not drop makes a descriptor (slot, configuration fields, first
and last RS symbol flags, SMP start address) in a four-entry FIFO. If that
element finds the FIFO full or SMP full, the symbol is not stored at all. A
later sample of a stored symbol that finds SMP full is not stored. Each accepted
RS element that is not stored sets flag OVERFLOW. A pairing or a descriptor's
departure frees its room from the next cycle on. A symbol cut short by the start
of a new slot counts as complete at that start.

Each element on ``rec_*`` is paired with the oldest stored sample that has not
yet been paired, and takes its tag from that sample's descriptor (element index,
hence subband). A sample counts as stored from the cycle after its ``ant_*``
cycle. The element index of a reconstruction is the number of samples of its
descriptor paired before it, so a sample that was not stored shifts the later
indices of its symbol. A descriptor leaves the FIFO once its symbol is complete
and all its samples are paired.

The root marks the start of each slot's reconstruction with an RSMARK frame. If
the node sees the header of RSMARK(s) in cycle *h*, the first element on
``rec_*`` in cycle ``h + 64 - 3k`` or later is the slot's first reconstruction.
Slot numbers wrap at 256, so we call a slot older than *s* when it is 1 to 127
slots before *s*, that is when ``(s - slot) mod 256`` is 1 to 127. Slot *s*
itself and the 128 slots after it are not older.

At the first reconstruction the node drops the descriptors of older slots at the
front of the FIFO, with their samples, whether or not a descriptor of slot *s*
is stored. It keeps the first descriptor of a slot that is not older and every
descriptor behind it, since reconstruction may lag by more than a slot. The
open descriptor of a symbol still being stored is dropped like the others,
together with a sample stored in the same cycle, and the rest of its symbol is
not stored. Dropped descriptors and samples set no flag and are not counted.
If the oldest descriptor left is of slot *s*, the node becomes aligned and pairs
the element with the oldest sample of slot *s* not yet paired. Otherwise the
element is discarded and the node is unaligned.

A reconstruction element is discarded and counted in DISCARD when the node is
unaligned or has no stored sample. After a core reset the node is unaligned. A
discard for a missing sample makes the node unaligned until the next RSMARK, so
one early beat cannot shift the rest of the slot.

Chain schedule
--------------

The chain is aligned by time. Every node of a chain receives element *n* in the
same cycle, and the node at position *k* sends layer *l* of element *n* on
``chain_out`` in cycle::

    T(n, l) = t_n + D + 4k + rank(l)

where ``rank(l)`` is the number of active layers below *l*. There is one beat for
each active layer of each processed element, in layer order.

- The chain latency is exactly 4 cycles: the input beat that meets ``T(n, l)``
  is the one on ``chain_in`` in cycle ``T(n, l) - 4``.
- If ``chain_in_valid`` is low in that cycle, the node adds zero, sends the beat
  and counts one MISS.
- A ``chain_in`` beat in any other cycle passes to ``chain_out`` 4 cycles later
  unchanged and counts one STRAY.
- The head (position 0) treats ``chain_in`` as zero, forwards none of it, in
  pass-through too, and counts neither.
- The tail sends only data-element beats. Its RS sums go to the covariance unit,
  and ``chain_out_valid`` stays low in those cycles.
- In pass-through a node other than the head passes every ``chain_in`` beat 4
  cycles later, uncounted.

Contributions wait in a buffer of ``ceil(60 / FOLD) + 3`` elements.

Broadcast
---------

``bcast_out`` repeats ``bcast_in`` exactly 3 cycles later, in every state but
reset. The node parses the stream into frames (format in the interface
document): a header beat, then a body for FACTOR frames, with valid high on
every beat. A gap inside a frame, a header without the sync pattern and a header
of any type but SLOT, FACTOR and RSMARK (4 and 5 included) each abort the frame
and set flag ABORT. The parser then ignores beats until ``bcast_in_valid`` has
been low for one cycle; the next beat is a header. Frames may follow each other
without a gap.

FACTOR frames
~~~~~~~~~~~~~

A FACTOR frame for slot *f* carries factors for ``count`` subbands from
``first``. Let *a* be the slot of the last SLOT frame seen and *h_a* its header
cycle. A FACTOR frame whose header the node sees in cycle *h* is refused and
flagged REFUSED when ``f mod 2 == a mod 2`` or ``h - h_a < 68 + FOLD`` (76 at
``FOLD`` 8). Since every node sees both headers with the same delay, every node
of the chain makes the same decision, which is the one made at the head. The
two conditions cover the bank of the announced slot, and the bank of the slot
that runs until it starts for as long as that slot's elements read it.

The second bound is derived as follows. At the head the last element of the
old slot has its window start at most in cycle ``h_a + 63``, and it reads its
factor from FAC in cycles ``FOLD + 10`` and ``FOLD + 11`` of its window. An
accepted frame writes FAC no earlier than 7 cycles after its header. A frame
at ``h_a + 68 + FOLD`` therefore writes in the cycle after that last read, with
no cycle of margin at the head and ``3k`` cycles at position *k*. Element 0 of
slot *a* reads the other bank.

A refused frame's body is consumed and ignored. Every SLOT frame counts for
this rule, whether or not the node is placed. Before the first SLOT frame after
a core reset no frame is refused. FACTOR frames are judged and stored whether or
not the node is placed or running.

Accepted subbands are written into bank ``f mod 2`` as each completes. A frame
aborted part-way keeps the subbands it completed. ``first + count`` above 64 or
``count`` of zero aborts the frame at its header.

Data elements of slot *s* use the factors in bank ``s mod 2``.

Configuration
-------------

The configuration ring runs on ``ring_clk``. Ring writes change shadow registers
only. Writing APPLY copies, in one handshake across to ``clk``:

- the placement (position and tail), which takes effect at once, and
- the frame and RS-mask shadows with the target slot, into the pending set.

The placement must not change while elements are in flight or a readout is in
progress.

The pending set becomes active at the start of its target slot (see Slot start).
A later APPLY replaces a pending set. Ring writes and ring resets after the
handshake do not change it. An APPLY whose request reached the core before a
ring reset is applied whole; otherwise it is lost. A ring write to APPLY,
PRJ_DATA3 or CLEAR while the crossing is busy is refused and sets flag BUSY.
Such a write changes no other register. While the core is out of reset, it
takes a crossing write within 4 ring cycles of the edge that captures the
write's seventh byte, and STATUS bit 20 clears within 12 ring cycles of that
edge.

PRJ is written through PRJ_ADDR and PRJ_DATA0 to PRJ_DATA3. The write of
PRJ_DATA3 sends the word across. The core writes it only when the active
configuration is disabled, and otherwise refuses it and sets flag PRJ.

Status registers on the ring are snapshots taken by the core and carried across
continuously. A read returns a snapshot no more than 32 ring cycles old, except
during a core reset and the 32 ring cycles after it. While the core is in
reset, the status registers keep the last snapshot taken before it.

Covariance readout
------------------

The tail reads out a slot's covariance once its last RS symbol's last subband is
written back. The header is first presented in cycle ``T + 24``, where *T* is the
tail's chain cycle of the last active layer of that element. Then come eight
data beats for each subband in order, and one status beat. Each beat after the
first is presented in the cycle after the previous one is taken.

A readout is due in cycle ``T + 24``. It is kept from its last write-back until
it is due, also when a later write-back comes in between, so readouts become due
in the order of their last write-backs. A readout that becomes due while another
is in progress waits, and its header is presented in the cycle after the other's
status beat is taken. A newer due readout replaces a waiting one, which is not
sent. A readout is in progress from the cycle its header is first presented
until its status beat is taken. The elements of two write-backs are at least
``2 * FOLD`` cycles apart, because eleven pairings and the processing window lie
between them, so at most two readouts are kept before they are due.

A later slot's first write-back replaces the sums that a readout still has to
send, so the overrun rule covers the whole life of a readout. From its last
write-back until its status beat is taken, a readout is overrun by every
write-back, judged in that element's last chain cycle *T'*, except one in the
cycle in which the status beat is taken. This holds for a readout that is not
yet due, one that waits and one in progress. The readout is overrun in cycle
``T' + 1``:

- Every data beat first presented in that cycle or later carries zero data.
- The status beat reports the readout incomplete.
- Flag OVERRUN is set.

The beat on the port at that moment is not changed or withdrawn, so an overrun
while the status beat is on the port leaves that beat unchanged and only sets
OVERRUN. A readout overrun before its header is presented still sends its
header, then all its data beats as zero and a status beat that reports it
incomplete. Covariance write-backs always win the SRAM port over the readout.
After a core reset the covariance sums are undefined until the first element of
a subband starts them again.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each is released
through a two-flop synchronizer and a two-stage reset tree. Let edge *F* be the
first rising edge of the domain's clock at which the reset is low, and edge *R*
the first at which it is high again.

- Beats presented in the cycle that begins at edge *F* or later are refused, and
  the domain's output valids are low from that cycle on.
- From edge *R + 4* the domain runs: beats presented in the cycle that begins at
  edge *R + 4* are accepted.
- The ring and broadcast ports, after a reset, also ignore traffic until their
  valid has been low in a cycle at or after edge *R + 4*. Ignored beats are
  neither parsed nor forwarded, so a packet or frame cut by the reset never
  reaches the next node.
- The minimum reset pulse is two cycles of the domain's clock.

A core reset alone clears the placement and the active and pending
configuration (the node is disabled), every element in flight, SMP and
descriptor pointers, contributions, flags and counters, and any readout. It
keeps the contents of all SRAMs and the ring's shadows. The node rejoins after
an APPLY at the next SLOT frame of the APPLY's target slot. A crossing write
made while the core is in reset waits and is taken once the core leaves reset.
STATUS bit 20 stays set until then. A crossing write that the core took before
the reset is not taken again after it. A PRJ word that still waits for its
write at the start of a disabled slot is lost if a core reset begins first.

A ring reset alone clears the shadows, any partly received packet and the ring
side of the crossing. The core keeps running on its active and pending sets.

Clock gates are forced open while their domain's reset tree holds reset, so
gated flops are reset too. The reset that forces them and closes ports comes
from a register of the domain, never from the asynchronous pin directly. SRAM
clock gates are not forced open, and SRAM writes are blocked during reset.

Two banks of the crossing have no reset, and their gates stay shut while their
own domain's reset tree holds reset, so that neither changes while the other
domain may still copy it.

- The command payload keeps its value through a ring reset. A request that the
  core has already seen keeps its data until the core has taken it.
- The held status snapshot keeps its value through a core reset, and the core
  takes no snapshot during it. A snapshot that the core acknowledged before the
  reset stays in place until the ring side has copied it and withdrawn its
  request, even if the reset has ended by then. Status reads during a core
  reset return the last snapshot taken before it.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - ``ring_if``
     - ring_clk
     - ring stage, shadows, status snapshots, PRJ staging
   * - ``cfg_cdc``
     - both
     - request and acknowledge crossing in both directions
   * - ``sym_ctrl``
     - clk
     - placement, configuration sets, slot start, counters, rate rules, tags
   * - ``sample_buf``
     - clk
     - SMP, descriptors, RSMARK alignment, residual
   * - ``proj_unit``
     - clk
     - PRJ, coefficient register (two 384-bit halves), projection array
   * - ``whiten_unit``
     - clk
     - FAC, factor write buffer, factor register, whitening array
   * - ``contrib_fifo``
     - clk
     - contributions until their chain cycle
   * - ``chain_unit``
     - clk
     - chain input, saturating add, output register
   * - ``bcast_unit``
     - clk
     - 3-stage broadcast pipe, frame parser
   * - ``cov_unit``
     - clk
     - covariance products and accumulation, COV0 and COV1, readout

Every element carries a tag (``irc_pkg::element_tag_t``) with its kind, slot,
subband, subband boundaries, layer mask, covariance flags, subband count and
its port cycle modulo 256. Units decode their mode from the tag, so no mode
signal spans the die. The element enters ``proj_unit`` 4 cycles after its window
start, RS or data alike, since the residual needs an SMP read. The projection
and whitening take a fixed number of cycles each, and RS elements pass a delay
equal to the whitening. ``contrib_fifo`` computes the chain cycle from the tag's
port cycle, the placement and the rank of each layer, so that the total equals
``D``.

Multipliers follow ``FOLD``: the projection needs 64 real products an element
(17 x 12 bits), the whitening 32 (24 x 16) and the covariance 32 (24 x 24). Each
array has ``ceil(products / FOLD)`` multipliers and works on one element for
``FOLD`` cycles, with two or three pipeline stages.

Clock gating and operand isolation
----------------------------------

- One gate for each unit, enabled from a register one cycle ahead, and one for
  each SRAM clock pin.
- Data registers of ``ant_*``, ``rec_*`` and ``bcast_in`` sit behind gates
  enabled by the port's own valid. The ``chain_in`` data register runs always,
  because a gate enabled by ``chain_in_valid`` leaves no room for the hold
  buffers that the early upstream launch needs (see Clocking and budgets). The
  upstream output register holds its value between beats, so it toggles only
  with traffic.
- Each multiplier reads only gated operand registers, so an idle multiplier's
  inputs hold still. Layer lanes that the mask turns off are gated.
- A projection lane keeps its residual operand for the whole element. Term *t*
  of every component, real or imaginary, takes the real residual part for even
  *t* and the imaginary one for odd *t*, and its coefficient part follows
  (real parts: re x re and im x im, imaginary parts: im x re and re x im). With
  eight multipliers (``FOLD`` = 8 or 9) lane *m* always forms term *m*, so only
  its coefficient operand changes from cycle to cycle. At ``FOLD`` = 7 or 10 a
  lane still changes its residual within an element. The im x im terms of real
  parts are subtracted by negating the product at its full width, never the
  12-bit coefficient. The terms of a component are summed exactly, so the
  order does not change the result. In the cycles of a layer that the mask
  turns off, every lane's operand registers hold.
- Configuration registers load only on APPLY.
- Always-on logic (valid flops, counters, ``sym_ctrl``, the ring domain) uses no
  SLVT cells, to keep the idle leakage down.
- The clock gates' test enable is ``scan_en``.

Scan
----

Full scan in mode ``shift``: both clocks at 10 ns, eight chains on ``clk`` and
one on ``ring_clk``, ports ``scan_in[8:0]`` and ``scan_out[8:0]``. In
``scan_mode`` the reset synchronizers are bypassed; their four flops are not on
the chains, and no chain ends on a synchronizer's first stage.

Each chain keeps the flops of one clock gate together, in serpentine order,
and the gates' groups follow one another in serpentine order of their centres.
Neighbours on a chain then share a subtree, so a shift hop sees little skew and
needs no hold buffer. In shift, ``chain_out`` is timed from the clock pin as in
the functional mode, and every other port against the mean clock arrival.

Floorplan
---------

The outline is sized from the synthesized netlist: the core area is the
standard-cell area plus the five macros, divided by the starting utilization of
54%, at an aspect ratio of 1.2:1. The synthesis buffers that the floorplan
removes are left out, and flops count at the area of their scan twins. For the
netlist of the repaired RTL (commit f84b0b8) this is (9,585 + 7,326) um2 / 0.54
= 31,316 um2, a core of 193.8 x 161.5 um inside a die of 195.9 x 163.6 um, and
54.4% at global placement (run record Repairs). The floorplan script recomputes it from every synthesis.

The macros follow the data flow. PRJ, FAC and SMP stand along the north edge,
flush with it, from west to east, mirrored (MY) so that their pins face east
into the logic that reads them: the coefficient register and projection array
east of PRJ, the factor register and whitening array east of FAC, the sample
interface east of SMP. COV0 and COV1 are stacked against the east edge in R0,
pins facing west toward the covariance unit. The channels east of PRJ, FAC and
SMP are 30 to 45 um wide, which leaves the required 15 um of rows at each pin
edge and room for the interface registers and hold buffers. The contribution
buffer, the chain adder and the broadcast pipe fill the southern half, between
the west and east pin groups.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Placement
   * - ``chain_in_*``, ``bcast_in_*``
     - west
     - below PRJ, 3 to 48 um from the south edge
   * - ``chain_out_*``, ``bcast_out_*``, ``cov_*``, ``clk``
     - east
     - below COV1, 3 to 48 um; ``clk`` beside the ``chain_out`` pins
   * - ``ant_*``, ``rec_*``
     - south
     - spread over the edge
   * - ``ring_*``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_*``
     - north
     - in the channels between the SRAMs

Signals use M1 to M7. The power grid has M1 and M2 rails under every row, a
mesh on M8 and M9 whose M9 straps are the block's supply pins, and M5 straps
that join the rails and the SRAMs' M4 bars to the mesh (0.12 um wide, a VDD
and VSS pair every 10.8 um over the core and every 5.4 um over each SRAM).
The M5 straps depart from the requirements, which give power M8 and M9 alone.
M8 runs along the rails, so a rail that lies under an M8 strap of the other
supply can reach M9 only through a layer below M8, and we keep them until the
mesh is drawn again.

Clocking and budgets
--------------------

``clk`` enters on the east edge. The 49 ``chain_out`` registers are clocked
from a short ungated branch at the pin, ahead of the balanced tree, because
``chain_out`` is timed from the clock pin and only 350 ps of its 1 ns remain
inside the block: clock insertion, the register's clock-to-output (about 70 ps
at SS), the output buffer into 10 fF (about 70 ps) and 30 ps of uncertainty,
all with 5% derating, leave about 170 ps for insertion, against 250 to 350 ps
for the balanced tree.

The balanced tree is built by the flow with SLVT buffers and clock wires
estimated on M5, and its BUFx16f root buffer is moved to the first row inside
the ``clk`` pin, so that the port drives the root buffer alone. The unit, lane
and SRAM gates are sinks of the top tree. Their own subtrees are not balanced
against the ungated registers, because doing so put chains of up to 15 delay
buffers ahead of every ungated register and raised the mean insertion at SS
from about 350 to 510 ps. The ungated port registers that the tree leaves more
than 40 ps ahead of the mean at either corner get delay buffers on their own
clock pins, since sign-off holds port registers within 50 ps of the mean and a
deeper tree would raise the mean.

The ``chain_out`` registers hang on two buffers of their own, each under the
registers of one half of the pin group, so that the clock slew at the far
registers stays under the 60 ps limit. Both are fed from the root buffer
through delay buffers, added one at a time while the ``chain_out`` setup slack
on placement estimates stays positive. A later launch widens the next node's
``chain_in`` window by as much as it delays the earliest change.

The setup budget of ``chain_out`` is spent at SS and its earliest change
counts at FF, so the launch is built from cells whose FF delay is a large
share of their SS delay. The registers are SLVT scan flops (SDFHx4), the port
buffers SLVT BUFx6f and the delay buffers SLVT BUFx4 and BUFx2. The strong
port buffer also keeps the change time nearly independent of the hop's load,
which sets the hold of a hop lighter than 10 fF.

The upstream node's early branch makes ``chain_in`` arrive ahead of our mean
clock edge. The lead *L* is our mean insertion *M* less the earliest
``chain_out`` change *E* at the upstream pin, plus the skew *A* allowed between
the ``clk`` pins of adjacent nodes (25 ps), and the minimum input delay of
``chain_in_*`` is -*L* at each corner. *E* is taken from this block's own
tree, early-derated, at the smallest load of a hop, 10 fF, which the
integration notes require of the chip. Sessions that load several corners take
the largest of the three leads. ``checks/chain_in_window.tcl`` derives the
leads on the routed database at SS, TT and FF and fails when a figure in the
constraints is smaller.

The window for the delay of the input path is bounded by hold at each corner
and by setup at SS, where the budget counts from the mean. Its width does not
depend on where the capture registers are clocked, since moving them earlier
gives hold what it takes from setup, but it shrinks with the mean insertion
and grows with the upstream launch. Hold at FF and setup at SS bind together:
the buffers that hold needs at FF are about twice as slow at SS.

Every other port is timed against the mean clock arrival at the registers:
450 ps outside for ``ant_*`` and ``rec_*``, 500 ps for the broadcast, 400 ps
for ``cov_*`` and 8 ns for the ring. The SRAM views are typical only and take a
10% derate. The two clocks are asynchronous; every path between them passes
the request and acknowledge handshake or a two-flop synchronizer and is bounded
to one core cycle. The resets are bounded the same way.
