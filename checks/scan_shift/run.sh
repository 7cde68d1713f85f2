#!/bin/sh
# Usage: checks/scan_shift/run.sh [--bad] [NETLIST.v | DATABASE.odb]
set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "SCAN_SHIFT FAIL: $1"
  exit 1
}

mode=good
if [ "${1:-}" = "--bad" ]; then
  mode=bad
  shift
fi
netlist=${1:-}
if [ -z "$netlist" ]; then
  for candidate in build/irc_node/6_final.v build/irc_node/4_place.v build/irc_node/4_place.odb; do
    if [ -f "$candidate" ]; then
      netlist=$candidate
      break
    fi
  done
fi
[ -n "$netlist" ] || fail "no netlist given and none of build/irc_node/6_final.v, 4_place.v, 4_place.odb found"
[ -f "$netlist" ] || fail "$netlist not found"
echo "SCAN_SHIFT netlist $netlist"

for tool in iverilog vvp yosys python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
folder=build/checks/scan_shift/$mode
rm -rf "$folder"
mkdir -p "$folder" || fail "cannot make $folder"

# The flow's stitch log beside the netlist, when there is one, must list the same chain lengths
stitch_log=$(dirname "$netlist")/logs/4_2_scan_stitch.log
[ -f "$stitch_log" ] && stitch="--stitch-log $stitch_log" || stitch=""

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

# CHAINS
if [ $mode = bad ]; then
  python3 checks/scan_shift/chains.py "$netlist" $stitch --include $folder/chains.vh --cut $folder/cut.v \
    > $folder/chains_intended.log 2>&1 || { cat $folder/chains_intended.log; fail "cannot make the bad netlist"; }
  grep 'cut the scan input' $folder/chains_intended.log
  netlist=$folder/cut.v
  python3 checks/scan_shift/chains.py "$netlist" $stitch
  traced=$?
else
  python3 checks/scan_shift/chains.py "$netlist" $stitch --include $folder/chains.vh
  traced=$?
fi
[ -f $folder/chains.vh ] || fail "the chains could not be traced in $netlist"

# CELL MODELS
message=$(checks/cell_models.sh "$netlist" $folder) || fail "cell models: $message"

# SIMULATION
iverilog -g2012 -I $folder -s shift_tb -o $folder/shift_tb.vvp checks/scan_shift/shift_tb.sv "$netlist" \
  $folder/cells.v $folder/extra_cells.v tb/models/fakeram*.v > $folder/iverilog.log 2>&1 \
  || { grep -m5 -i error $folder/iverilog.log; fail "iverilog failed, see $folder/iverilog.log"; }
timeout 1800 vvp -n $folder/shift_tb.vvp > $folder/sim.log 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out"
grep -E '^(ERROR|INFO)' $folder/sim.log | head -40
verdict=$(grep -E '^SCAN_SHIFT (PASS|FAIL)' $folder/sim.log | tail -1)
[ -n "$verdict" ] || fail "simulation ended without a verdict (exit $status), see $folder/sim.log"
[ "$verdict" = "SCAN_SHIFT PASS" ] && [ $status -eq 0 ] || fail "${verdict#SCAN_SHIFT FAIL: }"
[ $traced -eq 0 ] || fail "the chains in $netlist are not whole"
echo "SCAN_SHIFT PASS"
