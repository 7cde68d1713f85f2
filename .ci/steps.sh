#!/usr/bin/env bash
# The CI checks, one step a line; prints one verdict a step and a closing count.
set -u
cd "$(dirname "$0")/.."
threads="${THREADS:-8}"

# The sign-off runs read the SDC as sign-off does, without the flow's own setting
unset FLOW_SCAN_FREE
passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  echo "=== $name"
  if "$@"; then
    echo "STEP PASS $name"
    passed=$((passed + 1))
  else
    echo "STEP FAIL $name"
    failed=$((failed + 1))
    failures="$failures $name"
  fi
}

# MODEL AND CASES
step model python3 model/test_model.py
step cases python3 model/generate_cases.py --check

# FUNCTION: lock, design, bench, coverage and mutants
step function signoff run signoff/irc_node.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci_function -j "$threads"

# CLOCK-GATE RULES
# The bench with the gate monitor bound in, which sign-off's bench cannot carry since it probes inside the design
step gate_rules tb/run_local.sh

# THE BENCH AT FOLD 7, 9 AND 10, and its failure on a widened split-flag slice at FOLD 7
step bench_folds make bench-folds
step bench_folds_bad_input make bench-folds-bad

# FOUR-STATE RESET
step four_state checks/four_state/run.sh

# PROJECTION MULTIPLIER AT THE COEFFICIENT EXTREMES, and the check failing on a cut negate input
step booth_extremes make booth-extremes
step booth_extremes_bad_input make booth-extremes-bad

# FLOW THROUGH GLOBAL PLACEMENT, its checks and the floorplan targets
step flow make ci-flow THREADS="$threads"

# EARLY SIGN-OFF ON THE PLACED DATABASE
step early signoff run signoff/irc_node.toml --early build/irc_node/4_2_scan.odb -j "$threads"

# THE FLOORPLAN CHECK FAILS ON ITS BAD INPUT
step floorplan_bad_input make check-floorplan-bad THREADS="$threads"

# THE POWER CHECKS FAIL ON THEIR BAD INPUTS
step power_bad_input make power-ratios-bad

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
