Bench, coverage and mutants
===========================

``signoff run signoff/irc_node.toml --only lock,design,bench,coverage,mutants``
on the RTL of commit 0e9ee74 with the twelve bench runs.

::

    PASS  bench        16 of 16 items passed, 48 s
    PASS  coverage     3 of 3 items passed, 54 s
    PASS  mutants      2 of 2 items passed, 303 s
    figures: bench_power_window_start_ns=7641 bench_power_window_end_ns=15993 bench_cycles_per_element=8

The general draw caught 27 of 30 (26 needed) and the control draw 17 of 20 (14
needed). The first draw, on the eleven runs of commit 6685308, caught 22 of 30:
no run used slot numbers of 64 or more, more than 16 PRBs or 32 subbands, a
full SMP or descriptor FIFO, or elements after a slot's last symbol. The
``stress`` run and wider ranges in ``apply``, ``random1`` and ``random2`` were
written for those, and every one of those survivors is now caught.

Survivors
---------

Six mutants survive. Each makes a clock gate or a load enable more open, or
keeps a gate from opening in reset for registers that are always reloaded
before use. None changes a value at the ports in any run, and we found no
port-level test that could show them; they change power only. They stay
listed here as a known weakness of the bench.

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Why the ports do not show it
   * - all
     - ``chain_unit.sv:189`` ``delay_rs`` stuck at 1 in the tail-sum load
     - the sum registers load more often, but are read only with ``sum_valid``,
       when they hold the same data
   * - all
     - ``whiten_unit.sv:465`` reset term of a lane's sum gate stuck at 1
     - the gate is always open; outside the multiply phase no new product is
       fed in, so the accumulator keeps its value
   * - all
     - ``whiten_unit.sv:375`` reset of ``operand_loaded`` in lane 0 lost
     - the flag only opens the product register's gate a cycle later; the
       products are recomputed from new operands before any is used
   * - control
     - ``proj_unit.sv:421`` product gate not opened in reset
     - the product registers have no reset and are always reloaded before use
   * - control
     - ``cov_unit.sv:188`` ``fresh`` inverted in the unit's busy term
     - busy only opens the unit gate: inverted, it opens the gate while idle,
       and while ``fresh`` is set ``cov_valid`` holds busy high anyway
   * - control
     - ``cov_unit.sv:358`` operand gate not opened in reset
     - as for the projection's product gate

The four-state reset check (``checks/four_state``) does catch a gate that is
not forced open in reset where the registers behind it have a reset: its bad
input is exactly that change in ``cov_unit``.

Clock-gate monitor
------------------

Sign-off's bench may not reach inside the design, and its mutants and gate-level
runs compile the bench against a flat netlist in which only the clock gates keep
their names. So the better tests for these six stand in a monitor of our own,
``tb/gate_checks.sv``, bound into every ``clock_gate`` and into the bench by
``tb/run_local.sh`` and the CI step ``gate_rules``. It checks four rules, each
through the bench's own error report:

- every gate is enabled while its domain's reset tree holds reset, except the
  five SRAM gates and the crossing's two banks without reset: the payload gate
  stays shut through a ring reset so that a request the core has seen keeps its
  data, and the held status gate through a core reset so that the ring side
  copies a stable snapshot
- in the idle run's power window only the ring, crossing, broadcast,
  ``sym_ctrl`` and whitening factor-write gates pulse
- the lane flags of the projection, whitening and covariance units are 0 from
  the first edge of the reset tree
- the tail-sum register ``u_chain.u_sum`` loads only together with
  ``sum_valid``

All twelve runs pass with the monitor on the RTL of commit 49e81ec. Each of the
six mutants, applied by hand to a scratch copy of the RTL, fails it:

.. list-table::
   :header-rows: 1

   * - Mutant
     - First failure
   * - ``delay_rs`` stuck at 1
     - ``u_chain.u_sum loaded without an RS sum beat`` (workload, partial, errors, random2, stress)
   * - whitening lane 3 sum gate
     - ``clock gate u_whiten.g_lane[3].u_sum_gate pulses in the idle run``
   * - ``operand_loaded`` reset lost
     - ``u_whiten.g_lane[0] operand or product flag set in reset`` (reset_core, errors)
   * - projection lane 1 product gate
     - ``clock gate u_proj.g_lane[1].u_product_gate closed while the reset tree holds reset``
   * - ``fresh`` inverted
     - ``clock gate u_cov.u_unit_gate pulses in the idle run``
   * - covariance lane 1 operand gate
     - ``clock gate u_cov.g_lane[1].u_operand_gate closed while the reset tree holds reset``

Sign-off's ``mutants`` check does not see the monitor, so it still lists the six
as survivors (``signoff run --only lock,design,bench,coverage,mutants`` on
49e81ec: 27 of 30 and 17 of 20, the same six). The monitor depends on
hierarchical names: a renamed gate fails it loudly rather than passing. It does
not check that lanes masked off in the partial run stay gated.

Final RTL
---------

In the sixth pass's sign-off run (``make signoff`` at df2b6c7, RTL f2884ee,
``sixth-pass.rst``) the draws caught 27 of 30 and 18 of 20 (90% each, 85% and
70% needed). Five survive, all of them in the table above: ``delay_rs``
stuck at 1 (``chain_unit.sv:189``), the whitening lane 3 sum gate
(``whiten_unit.sv:465``), the ``operand_loaded`` reset
(``whiten_unit.sv:375``), the projection lane 1 product gate
(``proj_unit.sv:421``) and the covariance lane 1 operand gate, now at
``cov_unit.sv:359``, one line lower after the changes after freeze. The ``fresh`` mutant is not among this draw's
survivors. The monitor was not run by hand again on these five.

RTL of release 1.1
------------------

With the projection operand order (commit 052bbe7), the CI run at commit
3fc8881 (``signoff run --only lock,design,bench,coverage,mutants``) caught 27
of 30 and 18 of 20 again (90% each), with coverage 3 of 3. The same five
survive, the projection lane 1 product gate now at ``proj_unit.sv:422``, one
line lower for the longer comment on the operand order. The monitor was not
run by hand on them again; the CI's ``gate_rules`` step runs the bench with it
bound in and passed.

Repaired RTL
------------

With the repairs D1 to D7 of the design review, ``signoff run --only
coverage,mutants`` on commit f84b0b8 caught 27 of 30 and 18 of 20 (90% each,
85% and 70% needed), with coverage 3 of 3. The same five survive, the
covariance lane 1 operand gate now at ``cov_unit.sv:360``. The directed runs
and the crossing monitor (``tb/crossing_checks.sv``) are not part of sign-off's
bench, so its mutants do not run them. The monitor was not run by hand on the
five survivors again.

Other FOLD values
-----------------

Sign-off's bench, coverage and mutants see the package's ``FOLD`` of 8 alone.
At 8 no covariance entry is split between two multipliers, so
``split_slots`` is zero for every multiplier and the ``g_split`` block of
``cov_unit`` is not built. A fault in the split flag, such as its slot slice
widened to ``tick[FOLD+1:1]`` (``cov_unit.sv:437``), is therefore absent from
the design at 8 and no output can show it there. At ``FOLD`` 7 the flag exists,
and the widened slice sets it one cycle early.

``make bench-folds`` now runs every local bench run at ``FOLD`` 7, 9 and 10,
each with cases generated for that value, and ``make bench-folds-bad`` applies
that widened slice at 7. Both are CI steps. On the RTL of e2d23bf:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make bench-folds``
     - 57 of 57 runs pass (19 at each of 7, 9 and 10), 65 s
   * - ``make bench-folds-bad``
     - ``workload``, ``partial``, ``errors`` and ``random2`` fail on
       ``cov_data`` (``workload`` first at cycle 9737), the other 15 pass

We also ran ``signoff run signoff/irc_node.toml --only
design,bench,coverage,mutants`` in the ``FOLD`` 7 copy, with the
configuration and constraints copied in. The bench passed (16 of 16), coverage
reached 97.63% of lines and 97.08% of branches, and the draws caught 27 of 30
and 18 of 20 with the same five survivors as at 8. That draw did not take the
split flag. Its design check failed only because the copy held neither the
specification nor the flow settings that it names. This run is not part of CI
or of ``make signoff``.
