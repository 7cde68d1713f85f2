#!/bin/sh
# Usage: checks/power_sim.sh [NETLIST.v | DATABASE.odb] [RUN ...], default the final netlist and workload idle partial;
# POWER_FOLDER names the work folder (default build/checks/power)
set -u
cd "$(dirname "$0")/.."

fail() {
  echo "POWER_SIM FAIL: $1"
  exit 1
}

netlist=${1:-build/irc_node/6_final.v}
[ $# -gt 0 ] && shift
runs=${*:-workload idle partial}
[ -f "$netlist" ] || fail "$netlist not found"
for tool in verilator yosys python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
folder=${POWER_FOLDER:-build/checks/power}
mkdir -p $folder || fail "cannot make $folder"

# NETLIST FROM A DATABASE
case "$netlist" in
  *.odb)
    command -v openroad > /dev/null || fail "openroad not found"
    echo "read_db $netlist" > $folder/export.tcl
    echo "write_verilog $folder/netlist.v" >> $folder/export.tcl
    openroad -no_init -no_splash -exit -threads 4 $folder/export.tcl > $folder/export.log 2>&1 \
      || fail "cannot write a netlist from $netlist, see $folder/export.log"
    netlist=$folder/netlist.v
    ;;
esac
echo "POWER_SIM netlist $netlist"

# BUILD
# The bench is the top, run by a main of our own that writes the VCD. Verilator 5.046 stops with an
# internal error (V3Localize) when it traces this bench, unless its variables are public.
message=$(checks/cell_models.sh "$netlist" $folder) || fail "cell models: $message"
rm -rf $folder/obj
verilator --cc --exe --build --timing --trace --trace-underscore --timescale 1ns/1ps -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  --top-module irc_node_tb --Mdir $folder/obj -o power_dump checks/power_trace.vlt \
  rtl/irc_pkg.sv "$netlist" $folder/cells.v $folder/extra_cells.v tb/models/fakeram*.v \
  tb/irc_node_tb.sv checks/power_dump.cpp > $folder/build.log 2>&1 \
  || { grep -m5 '%Error' $folder/build.log; fail "verilator failed, see $folder/build.log"; }

# RUNS
# The first pass checks the run and reads its power window; the second records the window alone.
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
  || fail "cannot read the clock period from design.json"
for run in $runs; do
  log=$folder/$run.log
  $folder/obj/power_dump +test=$run +period_ns=$period > $log 2>&1
  verdict=$(grep -E '^BENCH (PASS|FAIL)' $log | tail -1)
  [ "$verdict" = "BENCH PASS" ] || fail "run $run on the netlist: ${verdict:-no verdict}, see $log"
  start=$(awk '$1 == "FIGURE" && $2 == "power_window_start_ns" {print $3}' $log)
  end=$(awk '$1 == "FIGURE" && $2 == "power_window_end_ns" {print $3}' $log)
  [ -n "$start" ] && [ -n "$end" ] || fail "run $run prints no power window"

  vcd=$folder/$run.vcd
  rm -f $vcd
  $folder/obj/power_dump +test=$run +period_ns=$period +vcd=$vcd +start_ns=$start +end_ns=$end \
    > $folder/$run.dump.log 2>&1
  grep -q '^POWER_DUMP' $folder/$run.dump.log && [ -s $vcd ] || fail "run $run wrote no activity, see $folder/$run.dump.log"
  echo "POWER_SIM $run: BENCH PASS, $vcd from $start to $end ns, $(du -h $vcd | cut -f1)"
done
echo "POWER_SIM PASS"
