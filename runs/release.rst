Release 1.0.1
=============

Release 1.0.1 of ``irc_node`` is the design of commit bab6223: the layout,
RTL, constraints and sign-off configuration of release 1.0, with the timing
views that carry the block's derates and the new hop checks (``hop-views.rst``).

``make signoff THREADS=8`` ran at commit bab6223 in a clean clone with an empty
build folder, from 07:27 to 11:40 (4 hours 13 minutes). It built every stage,
wrote the views and ran sign-off and every project check, and exited with
status 0::

    SIGNOFF PASS irc_node: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` came out unchanged, so the rebuilt database gives the
figures of release 1.0. ``make check-views`` passed (0 of 88 items failed),
``make check-hop``, ``make check-hop-flat`` and ``make check-hop-agreement``
passed (16 of 16 hops, the views 0.8 to 15.3 ps harsher than flat), as did the
window, scan, four-state, SLVT, utilization and power checks. The files that
it wrote in ``runs/`` (paths, power excerpts, picture) differ from release 1.0
in their title lines only.

The release bars
----------------

``make signoff THREADS=8`` ran again at commit bab6223 in a clean clone with an
empty build folder, from 14:53 to 19:20 (4 hours 27 minutes, beside other runs
of the machine), exited with status 0 with SIGNOFF PASS and every project check
passed, and wrote the same ``runs/signoff.csv`` and power excerpts as the run
above (the excerpts differ in their title lines only). On that database
``signoff run signoff/irc_node.toml --release -j 8`` ran from 19:29 to 19:47
and exited with status 0::

    SIGNOFF PASS irc_node: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was pending.

Release 1.0
===========

Release 1.0 of ``irc_node`` is the design of commit df2b6c7: its RTL (commit
f2884ee), constraints, flow and sign-off configuration. Later commits change
only records and documents, so make builds the same database from them.

The release run
---------------

``make signoff THREADS=8`` ran at commit df2b6c7 in a clean clone, with the
build folder of the fifth and sixth passes (``sixth-pass.rst``). Make's
content stamps of the stages up to detailed routing (built from an empty
folder by the fifth pass) and of the ECO stage (``make eco`` at commit
6e2d820) were unchanged, so those stages were reused. The run built the
threshold-voltage stage, the finish and the views, then ran sign-off and the
project's checks, from 23:39 to 00:19 (39.5 minutes). Every check passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/irc_node.toml -j 8 --record``
     - SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults, record (figures written to ``runs/signoff.csv``)
   * - ``make path-excerpts``
     - ``runs/paths``: setup +2.2 ps at SS, hold +3.2 ps at FF
   * - ``checks/four_state/run.sh``
     - FOUR_STATE PASS
   * - ``checks/scan_shift/run.sh``
     - SCAN_SHIFT PASS, nine chains
   * - ``checks/slvt_share.py``
     - PASS, 9.3% of 73,538 cells (limit 32%)
   * - ``checks/utilization.py``
     - PASS, 60.5% (at most 70%)
   * - ``make chain-window``
     - PASS at SS, TT and FF: SS setup 13.4 ps, hold +99.2, +38.6, +3.2 ps;
       leads 61.4, 73.3, 83.5 ps derived, 62, 74, 84 in the SDC
   * - ``make check-views``
     - VIEWS_CHECK PASS, 0 of 19 items failed
   * - ``make check-hop``
     - CHAIN_HOP PASS at SS, TT and FF
   * - ``make power-ratios``
     - POWER_RATIO PASS: idle 11.5%, partial load 34.9%; full load at SS with
       3 mW a SRAM 32.74 mW
   * - ``make picture``
     - ``runs/routed.png``

The files that it wrote (``runs/signoff.csv``, ``runs/paths``,
``runs/power``, ``runs/routed.png``) landed in commit af32a84.

``signoff run signoff/irc_node.toml -j 8 --release`` then ran at commit
af32a84 on the same database, from 00:20 to 00:36 (16.3 minutes)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS irc_node: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``record`` check compared the run's figures with ``runs/signoff.csv`` of
the run above and found all 18 within 2%.

Not done
--------

No ``make signoff`` from an empty build folder ran for this release, so the
time of a rebuild from scratch is not measured here. Of its stages, the
first detailed route took 1 hour 45 minutes at 12 threads (``fifth-pass.rst``)
and the ECO's route 57 minutes at 14 (``sixth-pass.rst``).
