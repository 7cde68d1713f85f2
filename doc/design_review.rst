Design review
=============

The plan was reviewed twice by readers who had only the requirements and the
plan, and who worked concrete cases through it. Every fault of those two
readings failed the plan as first written. A third reading took the changes of
the second layout pass, and the changes after RTL freeze were read the same
way. The fixes are in the specification; the last column
names the bench run (``+test=NAME``) or flow run that covers each one.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A middle node held in core reset for 200 cycles of a data symbol. With
       nodes kept in step by counting alone, downstream nodes push more than
       they pop, then add entries of the wrong element until every one is
       reset; the node's counters and sample pointers restart at random.
     - high
     - The chain is aligned by time (``T(n, l)``). A missing beat adds zero and
       counts a MISS; a stray beat passes and counts. A SLOT frame restarts the
       counters on the same element in every node; a node out of reset stays in
       pass-through until then.
     - ``reset_core``, ``errors``
   * - R2
     - Sixteen APPLY packets spread over the ring straddle a slot boundary, so
       half the chain runs the old layer mask and half the new one; lagging RS
       elements take the new slot's configuration; a ring write or reset
       between APPLY and the switch changes what is applied.
     - high
     - APPLY copies the shadows into a core-side pending set with a target
       slot, switched at that slot's start in every node. RS descriptors carry
       their own slot's configuration.
     - ``apply``, ``reset_ring``
   * - R3
     - A single current/next coefficient register misses at every RS-to-data
       transition, when RS elements of late subbands interleave with data
       elements of early ones; the element then overruns its window.
     - high
     - Two ping-pong halves, each loaded for the next element with a fixed
       latency.
     - ``workload``, ``random1``, ``random2``
   * - R4
     - RS contributions skip whitening and overtake data contributions, so
       chain beats collide; the tail forwards RS sums that the root cannot tell
       from data.
     - medium
     - Every element takes the same latency ``D``; the tail forwards data beats
       only.
     - ``workload``, ``random1``
   * - R5
     - Projection matrices written under traffic are torn across a subband's
       four reads, and nodes disagree during an RS symbol.
     - medium
     - PRJ is written only while the node is disabled; otherwise the word is
       refused and flagged.
     - ``ring``
   * - R6
     - A broadcast frame framed by counting is broken by a gap, and downstream
       nodes write wrong factors and take the next header as body. A frame for
       the bank in use reaches the chain's nodes at different times.
     - high
     - Contiguous frames with a sync pattern, abort and hunt on a gap; a
       FACTOR frame is judged as at the head and refused for the bank in use.
     - ``errors``
   * - R7
     - The root holds ``cov_ready`` low across the next RS symbol; the single
       covariance copy is overwritten mid-readout and two slots are mixed with
       no framing.
     - medium
     - A header (slot, count) leads each readout; an overrun is cut and
       flagged. The second review extends this (case S3).
     - ``errors``
   * - R8
     - Flops behind a clock gate that never opens (the covariance unit outside
       the tail) are never reset; ``cov_valid`` is unknown.
     - medium
     - Gates are forced open while the reset tree holds reset.
     - four-state reset simulation, ``reset_core``
   * - R9
     - Ports accept beats while the reset travels down the pipelined tree.
     - medium
     - Port acceptance and output valids follow a register of the domain that
       closes at the first edge of reset (see S4, S5).
     - ``reset_core``, ``reset_ring``
   * - R10
     - ``chain_out`` cannot meet 350 ps from the clock pin with the clock
       entering on the north edge: about 170 ps remain for insertion against a
       balanced tree of 300 to 370 ps.
     - high
     - ``clk`` on the east edge beside the ``chain_out`` pins; the 49
       ``chain_out`` registers on a short ungated branch, listed as a timing
       offset; a negative minimum input delay on ``chain_in``.
     - placed timing at SS; sign-off timing
   * - R11
     - About 600 always-on flops and SLVT leakage give an idle floor of 18 to
       25% of full load.
     - medium
     - Port data registers behind valid-enabled gates, configuration loaded on
       APPLY only, always-on logic in LVT, the same slot timing for all three
       workloads.
     - power reports of ``workload``, ``idle``, ``partial``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A FACTOR frame for slot s+1 passes the head one cycle before slot s+1
       starts. Its bank is not in use there, so every node accepts it, but the
       head has the new factor at once and node 15 only 45 cycles later, while
       all read it at the same cycle. The chain mixes new and stale factors for
       a whole subband and no flag is set.
     - high
     - A FACTOR frame is also refused within 64 cycles of a SLOT header (as
       seen at the head), and whenever it names the announced slot's bank.
       Accepted frames then reach node 15 before the slot starts.
     - ``errors``
   * - S2
     - Reconstruction and stored samples lose alignment after a rejoin or one
       early beat, and nothing restores it: every later residual is wrong until
       a core reset.
     - high
     - An RSMARK frame marks each slot's first reconstruction; the node
       realigns there and discards reconstructions until it is aligned. A
       reconstruction with no stored sample makes the node unaligned until the
       next mark.
     - ``errors``, ``reset_core``
   * - S3
     - After an overrun the plan drops the rest of the readout; the root, which
       cannot tell, takes the next slot's header as data and stays out of step.
       The drop also withdraws a beat offered with valid high.
     - high
     - The readout keeps its length: beats after the overrun carry zero, a
       status beat ends every readout and reports it incomplete, no beat is
       withdrawn, and no new readout starts before the status beat is taken.
     - ``errors``
   * - S4
     - The synchronizer's output falls asynchronously and forces clock gates
       open, SRAM clock gates included, and drops output valids near the
       neighbour's capture edge: a runt SRAM clock can corrupt PRJ, and the
       neighbour's valid flop can go metastable.
     - medium
     - Gates, ports and valids follow a register of the domain. SRAM clock
       gates are not forced open, and SRAM writes are blocked in reset.
     - four-state reset simulation, ``reset_core``
   * - S5
     - Ports open when the synchronizer releases, while the reset tree still
       holds the units; a ring packet starting then loses its first bytes, and
       the rest looks like a new packet downstream.
     - medium
     - Ports open one cycle after the last tree stage releases (edge R+4); the
       ring and broadcast ports also wait until their valid has been low for
       one cycle.
     - ``reset_ring``, ``reset_core``
   * - S6
     - One minimum input delay of -0.2 ns on ``chain_in`` cannot hold at FF
       and meet setup at SS together: the path may be at most 1.4 times slower
       at SS than at FF, while the corners differ by about two.
     - medium
     - The minimum input delay is set for each corner from that corner's early
       ``chain_out`` launch (-200 ps at SS, -150 at TT, -100 at FF). After
       the clock tree of 0e9ee74 the check read hold -148.4 ps with setup
       +6.8 ps at SS, and hold -60.2 ps at FF. T1 and T2 below took it
       further; on the final database (``runs/sixth-pass.rst``) hold is met
       at every corner with 13.4 ps of setup at SS.
     - ``checks/chain_in_window.tcl`` at SS and FF, one corner a session

Third review
------------

Two changes of the second pass were reviewed the same way: the ``chain_in``
data register without its gate, and the clock tree without balance against the
gates' subtrees. The figures are from the clock-tree database of 49e81ec.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - With 5% derate on both clock paths and no reconvergence credit, the
       ``chain_in`` window at SS is about 56 - 0.2 I ps for a mean insertion
       I. At I = 348 ps it is -13.5 ps, and the flow's 25 ps hold margin puts
       its target further out of reach: hold -122.2 ps with setup +52.8 ps
       at SS after the tree.
     - high
     - The capture registers stay on the balanced tree, whose mean is 289 ps
       at SS. ``chain_out`` launches four delay cells later, the ``chain_in``
       paths are SLVT with hold buffers of their own, balanced by the ECO
       stage between setup at SS and hold at FF, and the threshold-voltage
       stage trims them on the final wires. Final database: SS setup 13.4 ps,
       hold +99.2, +38.6 and +3.2 ps at SS, TT and FF
       (``runs/sixth-pass.rst``).
     - ``checks/chain_in_window.tcl``; sign-off ``slack``
   * - T2
     - The per-corner leads (200, 150, 100 ps) are not derived from the tree
       that is built. At FF the reference register sits near 300 ps, so the
       true lead there may be near 200 ps, not 100; at TT the required delay
       exceeds the setup cap by about 24 ps.
     - high
     - The check derives each corner's lead on the routed database from the
       mean arrival and the earliest ``chain_out`` change at a 10 fF hop, and
       fails when the SDC's figure is smaller (``make chain-window-bad``).
       Final database: 61.4, 73.3 and 83.5 ps derived against 62, 74 and 84
       in the SDC.
     - ``checks/chain_in_window.tcl``
   * - T3
     - The root buffer is placed away from the ``clk`` pin, so the port net
       carries about 43 fF: 140 ps of slew at SS and a ``chain_out`` branch
       about 40 ps slower than before, against an output budget that the first
       pass missed by 11.8 ps.
     - medium
     - The clock tree stage places the root buffer in the first row inside
       the pin, and both ``chain_out`` branches hang from it through their
       launch delay cells. Final database: output setup +12.3 ps at SS.
     - sign-off ``slack`` (output setup), ``clocks``
   * - T4
     - Without the balance, ungated port registers sit about 100 to 120 ps
       ahead of the mean, outside sign-off's window for port registers.
     - medium
     - Judged by sign-off's ``clocks`` check on the routed database.
     - sign-off ``clocks``
   * - T5
     - The 48 ``chain_in`` data flops now run always: 0.10 to 0.21 mW more in
       idle and 0.09 to 0.18 mW more in partial load, about 12.1 to 12.7% and
       35.3 to 35.7% on the earlier figures, both within the limits. R11 and the
       integration notes still describe the gated register.
     - low
     - R11's fix is amended by this row; the ratios are measured again on the
       routed database.
     - ``make power-ratios``
   * - T6
     - The SLVT clock buffers run always, against the rule of LVT in
       always-on logic. They add about 0.04 mW of leakage, and the SLVT share
       stays near 8.5% of cells against 32%.
     - low
     - The rule is read as applying to logic cells; the clock buffers are
       SLVT for insertion delay, which T1 needs.
     - ``checks/slvt_share.py``

Changes after freeze
--------------------

Each change after the RTL freeze at 49e81ec answers a report of the second
pass. The RTL changes keep every port's cycle behaviour; the bench, the model's
cases and sign-off's ``bench``, ``coverage`` and ``mutants`` were run again on
them, and ``equiv`` and ``rtl`` in the whole sign-off run of the third pass
(``runs/third-pass.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Setup -20.9 ps at SS into the write data of COV0 and COV1 (second
       pass, 84 endpoints): in one cycle the accumulator is saturated,
       selected between two entries, added to the old word through a 35-bit
       ripple of majority cells, saturated again and driven to both SRAMs,
       whose typical-only view carries a 10% derate. Moving the first
       saturation to the accumulator's input left -14.1 ps at the clock tree,
       now from the select register.
     - medium
     - The accumulators store the saturated sum, and the sums for the SRAMs
       are registered one cycle before each write (COV1 in cycle FOLD + 5 of
       the element, COV0 one cycle later). The write-back keeps the readout
       off the memories one cycle longer, which no port shows.
     - all bench runs (``errors`` for the readout against write-backs);
       sign-off ``slack``, ``equiv``, ``rtl``
   * - C2
     - Scan chains ordered only by position hop between clock-gate subtrees
       whose insertion differs by up to 100 ps at SS; with the hold margin
       nearly every shift hop took a buffer (17,343 buffers named for hold in
       the second pass, 10,087 of their chains ending on a scan input).
     - medium
     - Each chain keeps the flops of one clock gate together, and the groups
       follow one another in serpentine order (``flow/scan_stitch.py``).
     - ``checks/scan_shift``; hold buffer counts in ``runs/third-pass.rst``
   * - C3
     - The root buffer away from the ``clk`` pin (T3), the ungated port
       registers up to 98 ps ahead of the mean (T4), and leads written before
       the tree was built (T2). Derived from the tree at the smallest hop load,
       the lead is about 120 ps at both SS and FF, and since the hold buffers
       at FF are about twice as slow at SS, hold at FF binds against setup at
       SS.
     - high
     - The root buffer stands at the pin and feeds the ``chain_out`` branches
       through delay buffers, added while the output's setup slack allows (at
       the tree and again on the extracted wires). Early port registers get
       delay buffers on their own clock pins, and the ``chain_in`` capture
       registers give back what keeps them within 45 ps of the mean. The leads
       stand per corner in their own SDC, checked against the derivation. The
       integration notes require a hop load of at least 10 fF.
     - ``checks/chain_in_window.tcl`` at SS, TT and FF; sign-off ``slack`` and
       ``clocks``; ``make check-hop``
   * - C4
     - Setup -25.1 ps at SS on 21 endpoints of the covariance lanes (third
       pass): synthesis merged the lanes' equal ``first`` registers into one,
       whose net of 65 loads across four lanes took a buffer of 142.6 ps.
     - medium
     - The ``first`` and ``split`` registers of each lane carry the keep
       attribute, so each lane drives only its own adder. The cycle behaviour
       is unchanged.
     - all bench runs; sign-off ``bench``, ``coverage``, ``mutants``,
       ``equiv`` and ``slack``

Timing views
------------

The views of release 1.0 were read against two copies of the final netlist
joined flat, which is how the chip's hop between adjacent nodes behaves.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A chain hop at FF with 25 ps between the two ``clk`` pins. On the
       views of release 1.0 it held +27.4 ps of hold with 10 fF of wire and
       +16.6 ps with the next node's pin alone; the two netlists joined flat,
       with the block's derates, hold +13.3 ps and -0.3 ps. The views carried
       no derates: ``write_timing_model`` leaves them out, and the top cannot
       derate a hold arc, which is a clock path less a data path. Chip timing
       on those views would pass a hop, or a wider skew between nodes, that
       the block fails.
     - high
     - Each corner's views session times every port arc again with the
       block's derates, and an early and a late Liberty carry those figures
       (hold arcs at a step input, setup arcs at the node's own output edge
       into 10 fF). The flat hop is the reference, and the views must read
       every hop at least as harsh. The integration notes give the 10 fF
       rule with its size; the hop with the pin alone, which misses by
       0.3 ps, is only reported.
     - ``make check-hop-flat``, ``make check-views``, ``make check-hop``,
       ``make check-hop-agreement`` in ``make signoff`` of release 1.0.1;
       run record Hop views

Power recovery
--------------

Two proposed power changes were read by a reviewer who had only the
requirements and the changed specification: the projection lanes' operand
order, which is in the RTL, and the resizing of the clock buffers below the
clock gates, which was dropped. The clock tree keeps the root buffer below
each gate, as in release 1.0.1.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - ``FOLD`` = 7 (10 lanes) or 10 (7 lanes). Eight residual parts feed
       eight products each, so a lane cannot keep one part for a whole
       element; the plan gave no schedule for these values.
     - medium
     - The specification claims the held residual for eight lanes only
       (``FOLD`` 8 and 9). At 7 and 10 the lanes follow the same term order
       and change their residual within an element; the sum stays exact.
     - ``make bench-folds``: every local bench run at ``FOLD`` 7, 9 and 10,
       with cases generated for each; the layout is built at 8 only
   * - P2
     - Coefficient (0, -2048) of a real component's im x im term with an
       imaginary residual of 1: negating the 12-bit coefficient would wrap to
       -2048 and give -2048 instead of +2048.
     - medium
     - The specification states that the subtraction negates the product at
       its full width (the multiplier's negate input flips every Booth digit),
       never the coefficient.
     - ``make booth-extremes``: the projection multiplier at coefficients
       -2048 and 2047 for every 17-bit residual, negated and not (it fails
       with the negate input cut, ``make booth-extremes-bad``); all bench
       runs bit-exact. No bench case holds a -2048 coefficient in a data
       element (the generator draws them from -2047 to 2047).
   * - P3
     - Partial load with layer mask 0011: with every lane serving all four
       layers, "layer lanes are gated" gates nothing, and the lanes toggle
       through the masked layers' cycles.
     - medium
     - With eight lanes array cycle *c* holds component *c* of layer *c*/2,
       so in the cycles of a masked layer every lane's operand gate stays
       shut (the operand enable takes the layer mask one cycle ahead); the
       specification says so.
     - ``+test=partial`` power report (partial-load ratio)
   * - P4
     - Resizing checked only the registers below the buffer being resized.
       A smaller buffer unloads its driver, so sibling subtrees move
       unchecked, and the tree can drift well past 2 ps. A first trial that
       also resized the trunk moved the mean insertion at SS by -150 ps.
     - medium
     - The resizing was dropped. Checked as proposed (every register below
       the gate, through nested gates, at both corners, with the timing
       brought up to date after each trial size), only 55 of 1,558 buffers
       could be made smaller within 2 ps.
     - run record Power recovery
   * - P5
     - A buffer with no register below it (one that feeds an SRAM gate
       alone) has no arrival to check and would shrink freely.
     - medium
     - Does not arise: no buffer is resized.
     - run record Power recovery
   * - P6
     - The fast corner was unchecked: +2 ps at SS can hide a larger move at
       FF against an 8 ps hold uncertainty.
     - low
     - Does not arise: no buffer is resized.
     - run record Power recovery
   * - P7
     - The ``chain_out`` branch was tuned until its setup slack was just
       positive; a later arrival there would break it.
     - low
     - Does not arise: the tree is unchanged. The branch and the port
       registers' delay buffers hang on the trunk, below no gate.
     - sign-off ``slack`` (``chain_out`` output delay)

Repairs after release 1.0.1
---------------------------

Directed tests against the specification, the interface document and the
integration notes found the faults below in the RTL and flow of commit
348cb7a. Each directed run fails on that RTL and passes on the repaired one
(run record Repairs).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A FACTOR frame for the bank of the running slot, sent 64 cycles after
       the next slot's SLOT header, the earliest cycle then allowed. Its
       words reach FAC 7 and 11 cycles after its header, while the old
       slot's last elements still read FAC up to ``FOLD + 11`` cycles after
       their window start, so the element of window start *S* - 1 was
       whitened with the new factors.
     - high
     - The frame is refused (flag REFUSED) until 68 + ``FOLD`` cycles after
       the SLOT header, 76 at ``FOLD`` 8, and the root sends the factors of
       slot *s* + 1 from 76 cycles after the header of SLOT(*s*).
     - ``+test=factor_overlap``
   * - D2
     - A PRJ word that the core takes in the start cycle *S* of a disabled
       slot was written at *S* + 2 and cleared both coefficient halves, while
       the element of window start *S* - 1 loads its rows in *S* + 4 to
       *S* + 7. That element read the new word.
     - high
     - A word taken while the node is disabled is written no earlier than
       *S* + 9, when every element accepted before *S* has loaded its
       coefficients.
     - ``+test=prj_disabled_start``
   * - D3
     - An RSMARK whose first reconstruction finds no descriptor of its slot
       kept the older descriptors. With the FIFO full, every later RS symbol
       was refused and no RS beat or covariance came out until a core reset.
     - high
     - At the mark's first reconstruction the descriptors of older slots (1
       to 127 before the mark's slot, modulo 256) leave the front of the FIFO
       with their samples, whether or not one of the mark's slot is stored,
       an open one included.
     - ``+test=rsmark_stale``
   * - D4
     - An RS symbol whose first element finds SMP full got a descriptor at
       its first later element that found room, so its reconstructions were
       paired part-way into the symbol with wrong element indices.
     - medium
     - The first element that finds SMP full refuses the whole symbol, as a
       full descriptor FIFO does.
     - ``+test=rs_smp_full``
   * - D5
     - A slot's last write-back 16 cycles after the previous slot's: the one
       pending readout was reloaded, so the earlier readout never became due,
       and the later slot's first write-back replaced its sums before it was
       read.
     - high
     - Due readouts wait in a two-entry queue in the order of their last
       write-backs, and a write-back overruns every readout from that
       readout's last write-back until its status beat is taken.
     - ``+test=cov_pending``
   * - D6
     - A core reset of two cycles after the core acknowledged a status
       request and before the ring side copied the snapshot. The held
       snapshot, a bank without reset, reloaded on every core edge of the
       reset with its gate forced open.
     - medium
     - The held snapshot's gate stays shut in a core reset, and the reset
       lets the status acknowledge fall with its request but never clears
       it, so the core takes no snapshot until the copy is done.
     - ``+test=status_reset`` with the crossing monitor; the clock-gate
       monitor's rule for gates shut in reset
   * - D7
     - A core reset of two cycles after the core took a crossing write and
       before the ring side saw the acknowledge. The reset cleared the
       command acknowledge, so the core took the same APPLY again when the
       reset ended and the node rejoined without a new APPLY.
     - medium
     - The core reset no longer clears the command acknowledge, as for the
       status acknowledge.
     - ``+test=command_reset`` with the crossing monitor
   * - G1
     - The power grid has M5 straps that join the rails and the SRAMs' M4
       bars to the M8 mesh, against the requirements' power on M8 and M9,
       and the floorplan check only asked that M8 and M9 be among the grid's
       layers.
     - medium
     - Not built to the requirement: M8 runs along the rails, so a rail
       under an M8 strap of the other supply has no via stack to M9, and a
       grid with rails joined to M9 alone stopped pdngen (PDN-0179). The
       specification states the grid as built, the item stands open in the
       pending list, and the floorplan check holds the grid to M1, M2, M5,
       M8 and M9.
     - ``make check-floorplan``; ``make check-floorplan-bad`` (an M6 supply
       stripe)
   * - G2
     - The floorplan check's test that signal wiring stays on M1 to M7 read
       ``dbWire.getShapes``, which the installed OpenDB lacks, so it could
       not fail, and it ran only before routing.
     - medium
     - The check reads each wire through the wire decoder and runs on the
       final database in ``make signoff``.
     - ``make check-floorplan-bad`` (an M8 signal wire)
