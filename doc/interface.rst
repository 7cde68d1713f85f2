Elderberry-IRC node interface
=============================

This is what is seen at the node's ports and registers. Behaviour behind it is
in the Elderberry-IRC node specification. Cycles are counted as there.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - configuration ring clock, 50 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ant_data``, ``ant_valid``
     - in
     - 128, 1
     - clk
     - one element of four antennas a beat
   * - ``rec_data``, ``rec_valid``
     - in
     - 128, 1
     - clk
     - one reconstruction element a beat
   * - ``chain_in_data``, ``chain_in_valid``
     - in
     - 48, 1
     - clk
     - chain sum from the upstream node
   * - ``chain_out_data``, ``chain_out_valid``
     - out
     - 48, 1
     - clk
     - chain sum to the downstream node
   * - ``bcast_in_data``, ``bcast_in_valid``
     - in
     - 64, 1
     - clk
     - broadcast from the upstream node (root side)
   * - ``bcast_out_data``, ``bcast_out_valid``
     - out
     - 64, 1
     - clk
     - broadcast to the downstream node
   * - ``cov_data``, ``cov_valid``
     - out
     - 64, 1
     - clk
     - covariance readout, taken when ``cov_ready`` is high
   * - ``cov_ready``
     - in
     - 1
     - clk
     - the root takes the beat
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ring_clk
     - ring bytes from the previous node
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ring_clk
     - ring bytes to the next node
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     -
     - scan shift enable, scan test mode; 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - both
     - chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``

Every beat is a single cycle with valid high. ``ant_*``, ``rec_*``, ``chain_*``
and ``bcast_*`` have no back-pressure. On ``cov_*`` a beat is taken in a cycle
in which ``cov_valid`` and ``cov_ready`` are both high, and ``cov_data`` holds
until then.

Latencies
---------

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
   * - ``chain_in`` to ``chain_out``
     - 4, always
   * - ``bcast_in`` to ``bcast_out``
     - 3, always
   * - element window start to the head's first ``chain_out`` beat
     - 48 (``D``)
   * - element window start to position *k*'s beat of layer *l*
     - ``48 + 4k + rank(l)``
   * - ring byte in to ring byte out
     - 2 ring cycles
   * - last RS beat at the tail to the covariance header
     - 24
   * - reset release (edge *R*) to the first accepted beat
     - the cycle that begins at edge *R + 4*

Broadcast frames
----------------

A header beat has this format. Bits not listed are zero and ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:48]``
     - sync pattern ``0xB5E7``
   * - ``[47:44]``
     - type: 1 SLOT, 2 FACTOR, 3 RSMARK (4 and 5 are used by the readout)
   * - ``[43:36]``
     - slot number
   * - ``[35:30]``
     - first subband (FACTOR)
   * - ``[29:23]``
     - subband count, 1 to 64 (FACTOR; readout header)

SLOT and RSMARK frames are a header alone. A FACTOR frame has four body beats for
each subband. The 256 bits of one subband's factor are the four beats in order,
beat 0 in bits ``[63:0]``. Field *i* (16 bits) is at bits ``[16i+15:16i]``:

.. list-table::
   :header-rows: 1

   * - Fields
     - Entry
   * - 0 to 3
     - ``L00``, ``L11``, ``L22``, ``L33`` (real)
   * - 4 and 5
     - ``L10`` real, imaginary
   * - 6 and 7
     - ``L20``
   * - 8 and 9
     - ``L21``
   * - 10 and 11
     - ``L30``
   * - 12 and 13
     - ``L31``
   * - 14 and 15
     - ``L32``

FAC holds 128-bit words: bank *b*, subband *sb*, word *w* at address
``128b + 2sb + w``. Word 0 holds beats 1 and 0, word 1 beats 3 and 2.

Covariance readout
------------------

.. list-table::
   :header-rows: 1

   * - Beat
     - Content
   * - header
     - sync, type 4, slot, subband count, as a frame header
   * - data, 8 a subband
     - beat *b* of subband *sb*: entries ``2b`` in ``[31:0]`` and ``2b+1`` in ``[63:32]``
   * - status
     - sync, type 5, slot in ``[43:36]``, bit 0 set when the readout is complete

Data beats of an overrun readout that are first presented at or after the
overrun carry zero.

Configuration ring
------------------

Packets are seven contiguous bytes with ``ring_in_valid`` high on each. A gap
ends a packet. A node forwards every byte 2 ring cycles later and changes only
the ones named below.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - bit 7 done, bits 6:0 hop count
   * - 1
     - command: 1 write, 2 read
   * - 2
     - register address
   * - 3 to 6
     - data, least significant byte first

A node that sees byte 0 with done clear and hop count zero is addressed: it
forwards byte 0 as ``0x80`` and, on a read, replaces bytes 3 to 6 with the
register's value. With done clear and a non-zero hop count it forwards the count
less one. With done set the byte passes unchanged. A write takes effect on the
seventh byte. A shorter write, an unknown command and a write to an unlisted
address change no register. A read of an unlisted address returns 0. A read
shorter than seven bytes carries the register's bytes in the data bytes it has.
Bytes after the seventh of a run pass unchanged and are not parsed.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - PLACEMENT
     - rw
     - ``[3:0]`` position *k*, ``[4]`` tail
   * - 0x01
     - FRAME
     - rw
     - ``[8:0]`` prbs, ``[15:12]`` sb_size, ``[19:16]`` symbols, ``[23:20]`` layer mask, ``[24]`` enable
   * - 0x02
     - RS_MASK
     - rw
     - ``[13:0]`` RS-symbol mask
   * - 0x03
     - APPLY
     - w
     - ``[7:0]`` target slot; the write starts APPLY; reads 0
   * - 0x04
     - PRJ_ADDR
     - rw
     - ``[7:0]`` PRJ word address, ``4 * subband + layer``
   * - 0x05 to 0x08
     - PRJ_DATA0 to PRJ_DATA3
     - rw
     - PRJ word bits ``[31:0]`` to ``[127:96]``; writing PRJ_DATA3 sends the word
   * - 0x09
     - CLEAR
     - w
     - any write clears the core's flags and counters; reads 0
   * - 0x10
     - STATUS
     - r
     - ``[7:0]`` active slot, ``[15:8]`` pending slot, ``[16]`` pending valid, ``[17]`` active enable, ``[18]`` running, ``[19]`` placed, ``[20]`` crossing busy (live)
   * - 0x11
     - FLAGS
     - r
     - sticky: ``[0]`` DROP, ``[1]`` MISS, ``[2]`` STRAY, ``[3]`` ABORT, ``[4]`` REFUSED, ``[5]`` PRJ, ``[6]`` OVERRUN, ``[7]`` DISCARD, ``[8]`` OVERFLOW, ``[9]`` BUSY
   * - 0x12
     - COUNT_DROP
     - r
     - ``[15:0]`` dropped elements, saturating
   * - 0x13
     - COUNT_MISS
     - r
     - ``[15:0]`` chain misses, saturating
   * - 0x14
     - COUNT_STRAY
     - r
     - ``[15:0]`` stray chain beats, saturating
   * - 0x15
     - COUNT_DISCARD
     - r
     - ``[15:0]`` discarded reconstruction elements, saturating

STATUS reports the target slot of the active set and of the pending set; the
pending slot keeps its value after the set becomes active. Running means that
the node is not in pass-through. Unlisted addresses and bits outside the fields
read 0. STATUS bits 0 to 19, FLAGS bits 0 to 8 and the
counters are snapshots from the core. FLAGS bit 9 is the ring's own and is
cleared by a write to CLEAR or a ring reset. A write to a read-only register
does nothing. The ring reset clears the shadows and the snapshot registers.

Contention
----------

Wherever two requests can meet on one address or resource, the outcome is fixed
as follows.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - SMP write (stored sample) against SMP read (reconstruction)
     - The read wins. The write waits in a one-entry buffer and is done in the
       next cycle without a read. Reads are at least ``FOLD`` cycles apart and
       follow their pairing by a cycle, so a paired sample is always in SMP
       before it is read.
   * - PRJ load for the next element against a ring write of PRJ
     - Cannot meet: PRJ is written only while the active configuration is
       disabled, when no element is processed. At the start *S* of a disabled
       slot an accepted word waits until cycle ``S + 9``, when the elements
       accepted before *S* have loaded their coefficients. A word that arrives
       while enabled is refused and flagged PRJ.
   * - FAC factor write against a FAC read for whitening
     - The read wins. Writes wait in a two-word buffer; the body rate of one
       word each two beats keeps it from overflowing.
   * - FACTOR frame against the bank in use
     - The frame is refused whole and flagged REFUSED, by the rule of the
       specification (Broadcast, FACTOR frames).
   * - COV write-back against the readout's read
     - The write-back wins; the readout keeps its beat timing.
   * - COV write-back against a readout, from the readout's last write-back
       until its status beat is taken
     - The readout is overrun: later data beats are zero, the status beat says
       incomplete, flag OVERRUN.
   * - APPLY against traffic
     - The pending set waits for its target slot's start; elements before it
       use the old set, from it the new one. RS elements keep the set of their
       own slot through their descriptor.
   * - APPLY against a ring reset
     - Applied whole if the request reached the core, otherwise lost.
   * - Second APPLY before the first's target slot
     - The second replaces the pending set.
   * - Chain beat against its scheduled cycle
     - A beat in the scheduled cycle is added to. None there: zero is added and
       MISS counted. A beat at another cycle passes unchanged and STRAY is
       counted.
   * - Data element and reconstruction element in the same cycle
     - The data element is processed, the reconstruction is dropped, takes its
       sample and counts in DROP.
   * - Two processed elements within ``FOLD`` cycles
     - The later one is dropped and counted in DROP.
   * - SLOT frame before the previous slot's element 0
     - The later frame replaces the earlier if the node sees its header two or
       more cycles before that element.
   * - RSMARK and a reconstruction element of an older slot
     - Descriptors of older slots and their samples are dropped at the first
       reconstruction element at or after the mark's cycle.
   * - Ring write to APPLY, PRJ_DATA3 or CLEAR while the crossing is busy
     - Refused, flag BUSY.
