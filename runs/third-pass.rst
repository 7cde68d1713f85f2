Third full pass
===============

The third pass rebuilt the layout from synthesis on the RTL of commit 4563157,
with the flow of commit bb2a584 and the ECO stage of d535faf in the chain to
the GDS, and ran the whole sign-off on it. It takes the open classes of the second pass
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

Setup into COV0 and COV1
------------------------

The second pass missed setup by 20.9 ps at SS on 84 write-data pins of COV0
and COV1. The path ran from an accumulator register through its saturation,
the select between two entries, a 35-bit add of the old word that synthesis
had left as a ripple of majority cells, a second saturation, and the wires to
both SRAMs, whose typical-only view takes a 10% derate::

    u_cov.g_entry[8].value[33]$_DFF_P_/QN ... MAJx2 (x12) ... u_cov.u_cov0.u_macro/wd_in[30]
    -0.0209   slack (VIOLATED)

Storing the saturated sum in the accumulator (7a3fc99) removed the first
saturation, but the clock tree of that netlist still read -14.1 ps on the same
cone, now from the select register ``u_cov.writeback_low``. The sums are now
registered one cycle before each write (4563157), so the add ends at a flop and
the SRAM pins see a register and a short wire. All twelve bench runs, which check every
output beat against the model's cases, passed on each change. Sign-off's
``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` passed on the
first (7a3fc99, mutants in 359 s), CI's function step on the flow commit after
the second, and the whole sign-off of this pass, ``equiv`` and ``rtl``
included, on the second.

Clock tree, hold buffers and port registers
-------------------------------------------

The second pass inserted 10,439 hold buffers at the clock tree and 1,313 more
before detailed routing. Following each chain of buffers named for hold in its
final database to its first other cell gave 11,723 chains, 10,087 of them
ending on a scan input: the serpentine chains hopped between clock-gate
subtrees whose insertion differs by up to 100 ps at SS. Grouping each chain by
clock gate (C2) left 4,782 chains in the global-route database of this pass,
1,561 of them on a scan input; of the pins that the others end on, 2,672 are in
the contribution buffer.

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean SS (ps)
     - Mean FF (ps)
     - Port registers off the mean
     - Clock cells
     - Hold buffers inserted
     - Cells named for hold
   * - second pass, routed (sign-off ``clocks``)
     - 309.1
     - 203.3
     - 60 beyond 50 ps, early (103.0 ps at SS)
     - 2,641
     - 11,752
     - 17,343
   * - third pass, clock tree (placement estimates)
     - 312.2
     - 214.3
     - 56 beyond 40 ps before the delay buffers, none after (119 buffers)
     -
     - 5,073
     -
   * - third pass, routed (sign-off ``clocks``)
     - 288.5
     - 196.3
     - 4 beyond 50 ps, late (64.8 ps at SS)
     - 2,836
     - 9,129
     - 9,310

Clock cells are the tree's buffers and dummy loads, the ``chain_out`` branch
and delay buffers, the port registers' delay buffers and the 209 clock gates,
counted by name in the final database; hold buffers inserted are the
resizer's counts in the logs.

The hold buffers of this pass are the 5,073 of the clock tree (10 ps margin)
and the 4,056 of the repair after global route (15 ps margin), 9,129 in all
against 11,752; the logic cells routed (taps and fill aside) fell from 81,997
to 73,250. The mean
insertion at SS fell by 20.6 ps, mostly because the port no longer drives the
trunk. The four port registers left over the limit are late, not early: they
sit on the sample buffer's gated subtree, which the delay buffers cannot help.

Hold after routing
------------------

The second pass left hold misses of up to -29.4 ps at FF on about 370 scan
and data paths after routing. Hold is now repaired after global route at both
corners in both modes with a 15 ps margin, on placement estimates: with the
routes' parasitics, live or read back as annotations, the resizer had not
passed the first of 3,931 endpoints after seven minutes. On the routed
database the sign-off run finds no hold miss outside ``chain_in``, in either
mode at any corner.

The ECO stage of the second pass did not converge because its own
extraction reordered the detailed wires, and the router then took every net
for new: 912,723 violations at 30% of its first pass, on a database where the
wire-removal loop had found nothing to remove. The extraction now runs in a
session of its own. On the second-pass database the stage then routed 738
changed cells with 1,038 violations at 30% of its first pass. In this pass it
delayed ``chain_out`` by two more buffers (setup slack 13.5 ps), found no
``chain_in`` capture register that could give back clock delay, swapped ten
cells for setup (WNS -25.1 to -8.9 ps on the extracted wires) and added 38
hold buffers, and sent 168 nets of 50 changed cells to the router. Its
detailed route left 1,697 violations after the first pass and 1,517 after the
second, at about 25 minutes a pass, and then stopped in the third::

    [ERROR DRT-1231] Pin u_cov.g_lane\[3\].product_value\[1\]$_DFF_P_/D does not have access point
    Error: eco.tcl, 215 ECO detailed route: no cell named in: DRT-1231

The stage's retry looked for the cell in the error text, which names only the
code; it now reads the router's log (7ecbfde) and has not yet been run to its
end. So the sign-off figures below are those of the routed database finished
without the ECO stage, a scratch build of the same commands.

The chain_in window
-------------------

The worst hold path at FF, from sign-off's report (``timing/func/FF/hold.rpt``),
shortened::

    clkbuf_leaf_8_u_whiten.factor_clock/Y    0.1820   reference register at the mean
    -0.1260   input external delay
    chain_in_data[26] (in)                   0.0637
    hold7495/Y hold3598/Y input223/Y hold3599/Y
    u_chain.input_data[26]$_DFF_P_/D         0.1120   data arrival time
    clkbuf_1_0_0_clk/Y                0.0570           trunk from the east-edge root to the west half
    port_clock_delay_21/Y port_clock_delay_77/Y        0.0285 together
    u_chain.input_data[26]$_DFF_P_/CLK       0.1844
    -0.0842   slack (VIOLATED)

Removing either delay buffer would have put the register more than 45 ps ahead
of the mean at one corner at least, so the ECO stage gave none back.

The leads are derived from the routed tree at the 10 fF hop load that the
integration notes now require (``checks/chain_in_window.tcl``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean (ps)
     - Earliest ``chain_out`` (ps)
     - Lead derived (ps)
     - Lead in the SDC (ps)
     - Setup (ps)
     - Hold (ps)
   * - SS
     - 288.5
     - 207.1
     - 106.4
     - 128
     - 64.7
     - -36.2
   * - TT
     - 227.8
     - 147.6
     - 105.1
     - 127
     - 144.9
     - -74.8
   * - FF
     - 196.3
     - 114.1
     - 107.3
     - 126
     - 188.2
     - -96.1

The SDC's leads came from the clock-tree stage's placement estimates (121.8
and 120.4 ps) with a margin, so they are 19 to 22 ps kinder to the window than
needed; with the derived leads hold would read about -14, -53 and -77 ps. The
lead is nearly the same at every corner, but the hold buffers that FF needs
cost about twice their delay at SS, where setup has 64.7 ps: hold at FF and
setup at SS cannot both be met with this tree. The clock enters on the east
edge and the ``chain_in`` capture registers sit at the west edge, so their
clock crosses the die on wires whose delay does not scale with the corner,
while the upstream launch is almost all cell delay. The ``chain_out`` launch
was delayed by one buffer at the tree and two more in the ECO stage. What
remains to try: the derived leads in the SDC, a tree whose west half is not
behind the east-edge root by a long trunk, and a later ``chain_out`` launch.
The check fails as it should on leads kinder than the derived ones
(``tests/cases/chain_in_kind.sdc``: "the constraints' lead is 106.4 ps
smaller than the derived one").

Setup after routing
-------------------

The one setup class left runs from ``u_cov.g_lane[3].first`` through a net
of 65 loads into the neighbouring lane's entry adder::

    u_cov.g_lane[3].first$_SDFF_PN0_/QN ... load_slew1940/Y 142.6 ps ... u_cov.g_lane[1].entry_value[47]$_DFF_P_/D
    -0.0251   slack (VIOLATED)

A single buffer on the flag's long net takes 142.6 ps. The ECO stage's swaps
read -8.9 ps on it; a copy of the flag for each lane is the fix at its cause.

Sign-off
--------

The whole sign-off run went on the routed database finished without the ECO
stage (``signoff run`` on a copy of ``signoff/irc_node.toml`` that points at
that build; 1,730 s at ``-j 6``)::

    FAIL  slack        35 of 40 items passed
    OPEN  clocks       15 of 16 items passed
    FAIL  record       15 of 18 items passed
    SIGNOFF FAIL irc_node (not signed off): 26 passed; failed: slack, record; open: clocks

``slack`` failed on the open list's row for the shift-mode output hold of
``chain_out``, under which nothing fails any more, so the row is removed.
``record`` compares with ``runs/signoff.csv`` of the second pass; it is not
recorded again until a pass on the GDS of ``make finish`` is.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass
     - Third pass
   * - Setup WNS, func SS
     - -20.9 ps (84 endpoints)
     - -25.1 ps (21 endpoints)
   * - Hold, func SS / TT / FF
     - -80.2 / -71.0 / -42.8 ps
     - -28.4 / -64.2 / -84.2 ps, ``chain_in`` only
   * - Hold, shift FF
     - -29.4 ps, and ``chain_out`` -117.1 ps
     - +0.2 ps
   * - Port skew at SS
     - 103.0 ps (60 registers)
     - 64.8 ps (4 registers)
   * - Mean insertion SS
     - 309.1 ps
     - 288.5 ps
   * - Logic cells placed / routed
     - 65,804 / 81,997
     - 64,976 / 73,250
   * - Utilization
     - 62.4%
     - 60.4% (sign-off 60.8%)
   * - SLVT share
     - 7.5%
     - 9.1%
   * - Static drop
     - 2.01%
     - 2.02%
   * - Power, workload
     - 34.6 mW
     - 34.6 mW
   * - Die
     - 31,844 um2
     - 31,844 um2 (goal at most 32,200)

The project's own checks on the same database: scan shift passes on all nine
chains, the four-state reset passes, SLVT share 9.1% of 73,250 cells,
utilization 60.4%, the power ratios pass (idle 11.5%, partial 35.0%, 32.66 mW
at SS with 3 mW a SRAM; ``power-reports.rst``), and the ``chain_in`` window
check fails as above.

Not run on this pass: ``make views``, and with it ``make check-views`` and
``make check-hop``; on the views of the second pass the read-back check passes
and the hop check misses the chain hold (-62.2 ps at FF). No ``make signoff``
ran from a clean checkout.

Next
----

- Put the derived leads in the SDC with a small margin (about 110 ps), which
  gives ``chain_in`` hold back about 18 ps at every corner.
- Copy ``first`` for each covariance lane, for the last setup class.
- Give the four late sample-buffer port registers an earlier clock, and a
  tree whose west half is not behind a long trunk from the east-edge root.
- Run the ECO stage with its new retry, and find why its detailed route takes
  25 minutes a pass and converges slowly on 168 rerouted nets.
