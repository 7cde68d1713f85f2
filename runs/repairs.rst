Repairs
=======

Directed tests against the specification, the interface document and the
integration notes found six data and crossing defects in the RTL of commit
348cb7a, and a seventh of the same kind came up while the documents were
made to state the crossing's bounds. Each has a directed run that fails on
that RTL and passes on the repaired one. The grid's layers and the floorplan
check were found with them. The design review lists each fault with its fix
(Design review, repairs after release 1.0.1), and the specification, the
interface document and the integration notes state the repaired rules.

Directed runs
-------------

``tb/run_local.sh`` runs the directed runs of ``tb/directed_runs`` after the
twelve runs of ``design.json``, with the clock-gate and crossing monitors
bound in. On the RTL of 348cb7a, with the cases and the bench of this
release, each fails; on the repaired RTL all nineteen runs pass. The RTL
before the command acknowledge repair is that of 2e1e2de's parent, since the
status snapshot repair came first.

.. list-table::
   :header-rows: 1

   * - Run
     - Fault
     - First failure before the repair
   * - ``factor_overlap``
     - D1
     - ``MISMATCH cycle 7866 chain_out_data expected 67aaffc824 seen 7710ffe26c``
   * - ``prj_disabled_start``
     - D2
     - ``MISMATCH cycle 12198 chain_out_data expected 15b08000697 seen 1db4a0016a5``
   * - ``rsmark_stale``
     - D3
     - ``MISMATCH cycle 6559 chain_out_data expected d1bffed3e seen e5efff51d``
   * - ``rs_smp_full``
     - D4
     - ``MISMATCH cycle 10429 chain_out_valid expected 0 seen 1``
   * - ``cov_pending``
     - D5
     - ``MISMATCH cycle 2507 cov beat taken expected 1 seen 0``
   * - ``status_reset``
     - D6
     - ``ASSERTION ring cycle 77 held status snapshot changed between its acknowledge and the ring copy``
   * - ``command_reset``
     - D7
     - ``ASSERTION cycle 850 ring command taken more than once by the core``

The runs were written at ``FOLD`` 8. The repaired RTL of 286e2a2 also passes
all nineteen runs at ``FOLD`` 7 and 10, in copies of the tree with only the
package constant changed and every case generated again (not kept). At those
values only ``command_reset`` was also run on the RTL before its repair, where
it fails as at 8, so for the other runs it is not shown that they meet the
hazard at 7 and 10.

Weaknesses of the directed runs:

- ``prj_disabled_start`` tries four placements of the PRJ word around the
  slot start, not a sweep over a ring period, and ``factor_overlap``,
  ``prj_disabled_start`` and ``command_reset`` lift one guard of the model
  each (test notes).
- ``command_reset`` shows a second APPLY through STATUS reads. A second PRJ
  word or CLEAR writes the same values again, so only the monitor catches it.
- The status and command checks live in the bound crossing monitor, which
  sign-off's bench and its mutants do not run.
- The model still calls a reconstruction in the start cycle of a disabled
  slot undefined in most cases, while the RTL processes it with the state
  before the start, as the specification says.

The layout
----------

``make signoff THREADS=8`` started at commit f84b0b8 in a clean clone with an
empty build folder at 05:47. It built synthesis through the clock tree and
stopped at 06:26 in the global route stage, in the first iteration of the
setup repair on the global routes::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (79, 87) usage=65535 limit=3300

The usage of 65535 is an underflow in the incremental router, met while the
repair removed buffers. On the same clock-tree database, the repair without
buffer removal ended at -9.2 ps (TNS -31.7 ps), and a repair without the
incremental router, routed again after it, at -51.4 ps. Commit 84e6c2e makes
the stage repair without buffer removal, and ``make signoff THREADS=8`` ran
again in the same folder from 06:31. Make's content stamps of synthesis,
floorplan, grid, placement, scan and clock tree were unchanged, so those
databases were kept and the run went on from global routing. The views
stopped at 10:04 on a script fault: the model gave one ``chain_out`` output a
second table template, and ``flow/view_conditions.py`` counted only the
first. Commit 7c9b69e reads every template, and ``make signoff THREADS=8``
resumed in the same folder at 10:05, with every stage's stamp unchanged.

Flow figures at SS (WNS, TNS) and FF (hold WNS), from the stages' own reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - placement, detailed
     - 66,228
     - -13.6
     - -93.8
     - -74.2
   * - clock tree
     - 74,118
     - -19.4
     - -126.8
     - -33.3
   * - global route, setup repaired
     - 74,334
     - -9.2
     - -31.7
     - -29.2
   * - global route, hold repaired
     - 77,718
     - -47.2
     - -1,595.0
     - -29.1
   * - detailed route, extracted (0 violations, 1 h 35 min)
     - 77,718
     - -26.1
     - -201.4
     - -23.8
   * - ECO, repaired before its route
     - 77,918
     - -6.0
     - -6.7
     - -3.2
   * - ECO, routed again (0 violations)
     - 77,918
     - -4.4
     - -4.4
     - -2.2
   * - threshold-voltage stage
     - 77,918
     - +3.3
     - 0
     - -2.2

Global routing left no overflow (M2 35.9%, M3 36.6% of their resources).

The chain_in window
-------------------

The ECO stage's report of the ``chain_in`` paths (SS setup, FF hold)::

    ECO_REPORT chain_in routed: slow setup 2.5, fast hold -23.8, slow hold 60.8 ps
    ECO_REPORT chain_out launch delayed by 1 more buffers (BUFx2_ASAP7_75t_SL), setup slack 12.0 ps
    ECO_REPORT chain_in swapped: slow setup 80.6, fast hold -41.5, slow hold 4.9 ps
    ECO_REPORT chain_in buffered: slow setup 8.1, fast hold -3.2, slow hold 74.0 ps
    VT_REPORT chain_in routed: slow setup 3.3, fast hold -2.2, slow hold 75.7 ps

Release 1.0.1 reached 10.7 ps and +2.5 ps at the same point, and the release
1.1 candidate (d79efef, another clock tree) 8.1 ps and -3.1 ps before its ECO
route. The window of setup at SS and hold at FF together is 1.1 ps here
against 13.2 ps for 1.0.1, and no cell on the path can widen it: a hold buffer
costs about 1.7 ps of SS setup for each ps of FF hold.

The constraints' leads are also short. ``checks/chain_in_window.tcl`` on the
routed database before the ECO stage derived 77.5 ps at SS and 92.0 ps at FF
against the constraints' 62 and 84. The earliest ``chain_out`` change came
at 238.5 ps at SS (132.0 ps at FF) against a mean insertion of 291.1 ps
(198.9 ps), where release 1.0.1 derived 61.4 ps from a mean of 289.4 ps. The
``chain_out`` outputs change between 238.5 and 251.0 ps at SS at the earliest,
while their latest arrivals leave 24.5 to 34.9 ps of setup with 10 fF, so the
launch branch can be delayed by about one more cell before it reaches the
ECO's 10 ps margin. Leads raised to the derived figures would make the
``chain_in`` hold at FF about 8 ps harder still, and the constraints' leads
enter the flow at the clock-tree stage.

Sign-off of the layout
----------------------

The resumed ``make signoff THREADS=8`` (commit 7c9b69e, stages of f84b0b8 and
84e6c2e) ended at 12:32 with status 2. Sign-off::

    SIGNOFF FAIL irc_node (not signed off): 25 passed; failed: slack, clocks; open: goals

- ``slack``: hold at FF -1.3 ps, ``chain_in_data[11]`` to
  ``u_chain.input_data[11]``, 7 of 25,132 endpoints, -3.9 ps in all. Setup at
  SS +3.0 ps on ``chain_in_data[35]``.
- ``clocks``: port skew 54.7 ps at SS (limit 50) on
  ``u_whiten.g_lane[2].accumulator[0]``, 1 of 566 port registers.
- ``goals``: ``power_mw`` 34.44 mW against 32.8 (listed).
- Passed: drc, lvs, routing, ir (2.21%, 15.5 mV), power, bench, gatesim,
  equiv, rtl, coverage, mutants (90% and 90%), crossings, and the rest.

Project checks: ``make chain-window`` fails at every corner (derived leads
67.1, 75.9 and 84.5 ps against 62, 74 and 84; SS setup 3.0 ps under the 10 ps
margin; FF hold -1.3 ps). Passed: four-state reset, scan shift (9 chains),
SLVT share 9.1%, utilization 60.4%, floorplan check on the final database,
``check-views``, ``check-hop`` (chain hold at FF +3.2 ps at 10 fF),
``check-hop-flat`` (+8.0 ps), ``check-hop-agreement``, power ratios (full
load 18.314 mW, idle 2.165 mW or 11.8%, partial 6.416 mW or 35.0%).

``signoff run --release`` was not run, since sign-off failed.

Closing the layout
------------------

The three misses had one cause each, read off the paths of the final
database in an STA session with sign-off's per-corner leads:

- The derived ``chain_in`` leads were over the constraints' because one
  output, ``chain_out_data[47]``, changed at 248.5 ps at SS where the other 48
  changed from 251.6 ps on, while every ``chain_out`` output still had 14.1 to
  24.0 ps of setup at SS. The launch could move later.
- The seven hold misses at FF were registers whose window (SS setup and FF
  hold together) was 9.4 to 14.0 ps, with 11.8 to 15.3 ps of setup at SS to
  give. The threshold-voltage stage had refused them every slower step, since
  it kept the window check's 11 ps of setup.
- The early port register, ``u_whiten.g_lane[2].accumulator[0]``, is the
  head of scan chain 0 and a port register only through ``scan_in[0]``. The
  clock tree gives delay cells to registers behind data ports alone, so it had
  none.

The fix is in the threshold-voltage stage (commit 443c7de), which changes
only threshold voltages, keeps every wire and needs no routing: the
``chain_out`` launch cells are slowed until each derived lead is 1 ps under
the constraints' figure; port registers more than 45 ps ahead of the mean get
slower clock cells above them; and each ``chain_in`` register takes, one at a
time, the swap among its hold buffers and the other cells that drive it alone
that gains the most for its cost, first toward the window figures and then
to floors of 3 ps setup and 0.5 ps hold. The stage's report::

    VT_REPORT chain_out launch before: leads slow 67.1 fast 84.5 ps, chain_out setup 14.1 ps
    VT_REPORT chain_out launch after 3 steps (chain_out_clock_delay_2 BUFx2_ASAP7_75t_L,
      chain_out_clock_buffer_0 BUFx16f_ASAP7_75t_L, chain_out_clock_buffer_1 BUFx16f_ASAP7_75t_L):
      leads slow 60.7 fast 82.6 ps against slow 62 typical 74 fast 84, chain_out setup 6.0 ps
    VT_REPORT early port register u_whiten.g_lane[2].accumulator[0]$_DFF_P_: offsets -41.3 -29.4 ps
    VT_REPORT chain_in hold buffers changed by a threshold voltage: 32 steps
    VT_REPORT chain_in swapped: slow setup 3.1, fast hold 0.4, slow hold 77.4 ps

The early register's leaf buffer went from SLVT to RVT and the buffer above
it from SLVT to LVT. The stage ran first as a trial on a copy of the ECO
database, and the same figures came out of ``make signoff THREADS=8`` resumed
at 443c7de in a copy of the repaired layout's folder: every stage up to the
ECO kept its stamps, and the threshold-voltage stage, finish, views, sign-off
and the project's checks ran again (16:32 to 17:32). A sign-off run at
b5890aa, with the two pending rows that no longer failed removed, gave the
verdict below.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, final database)
     - Repaired layout
     - After the closure
   * - setup at SS, worst
     - +3.0 ps (``chain_in_data[35]``)
     - +2.8 ps (``chain_in_valid``)
   * - hold at FF, worst
     - -1.3 ps (7 endpoints)
     - +1.1 ps (``chain_in_data[11]``)
   * - ``chain_out`` setup at SS
     - +14.1 ps
     - +6.0 ps
   * - port skew at SS
     - 54.7 ps
     - 41.3 ps
   * - derived leads at SS, TT, FF
     - 67.1, 75.9, 84.5 ps
     - 60.8, 72.1, 82.7 ps
   * - power at TT (sign-off)
     - 34.44 mW
     - 34.43 mW

Sign-off of the first run failed only on the pending rows ``irc_node:slack``
and ``irc_node:clocks``, under which nothing failed any more. Every other
check kept its figures (drc, lvs, routing, ir 2.21%, equiv, gatesim, bench,
coverage 97.56% and 97.0%, mutants 90% and 90%).

Project checks of that run: ``make chain-window`` fails at SS alone, on
setup 2.8 ps against its 10 ps margin; the leads and the hold pass at every
corner. The register windows run from 4.3 ps (``chain_in_valid``), so no swap
can meet both figures; widening them needs smaller leads in the constraints,
paid for with ``chain_out`` setup, and the leads enter the flow at the clock
tree, so that is a new layout from the clock-tree stage. Passed: four-state
reset, scan shift (9 chains), SLVT share 9.1%, utilization 60.4%, the
floorplan check, ``check-views``, ``check-hop`` (chain hold at FF +7.0 ps at
10 fF), ``check-hop-flat`` (+12.7 ps), ``check-hop-agreement``, power ratios
(full load 18.308 mW, idle 2.161 mW or 11.8%, partial 6.411 mW or 35.0%).

Left as it is: the comment above the leads in the ``chain_in`` constraints
still gives release 1.0.1's derived leads (61.4, 73.3 and 83.5 ps). The file
is an input of the clock-tree stage, so a change to it builds the layout again
from there; it waits for the next layout. ``signoff run --release`` was not
run, since the power goal stays open and the release bars allow nothing open.
