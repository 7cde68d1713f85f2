#!/bin/sh
set -e
cd "$(dirname "$0")/.."

# Usage: tb/run_local.sh [run], default every run of design.json and the directed runs of tb/directed_runs
folder=build/bench/local
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if [ -n "$1" ]; then
  runs="+test=$1"
else
  runs="$(python3 -c 'import json; print("\n".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
$(cat tb/directed_runs)"
fi

# BUILD
mkdir -p $folder
verilator --binary --timing --timescale 1ns/1ps -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique \
  --top-module irc_node_tb --Mdir $folder/obj -o irc_node_tb \
  $files tb/models/*.v tb/irc_node_tb.sv tb/gate_checks.sv tb/crossing_checks.sv > $folder/build.log 2>&1 || { grep -m5 '%Error' $folder/build.log; exit 1; }

# RUNS
status=0
for run in $runs; do
  log=$folder/$(echo "$run" | tr -d '+' | tr ',=' '_-').log
  $folder/obj/irc_node_tb +verilator+seed+1 $(echo "$run" | tr ',' ' ') +period_ns=1 > $log 2>&1 || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)' $log | tail -1)
  first=$(grep -m1 -E 'MISMATCH|ASSERTION|CASE ERROR|WATCHDOG|%Error' $log || true)
  echo "$run: ${verdict:-no verdict} $first"
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
