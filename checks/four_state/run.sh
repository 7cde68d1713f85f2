#!/bin/sh
# Usage: checks/four_state/run.sh [--bad]
set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "FOUR_STATE FAIL: $1"
  exit 1
}

mode=good
case "${1:-}" in
  "") ;;
  --bad) mode=bad ;;
  *) fail "unknown option $1" ;;
esac
folder=build/checks/four_state/$mode
rm -rf "$folder"
mkdir -p "$folder" || fail "cannot make $folder"

for tool in iverilog vvp yosys python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
iverilog -V 2>/dev/null | head -1 | grep -q 'version 1[3-9]' || fail "iverilog on PATH is not version 13 or later"

# SOURCES
design=${DESIGN_JSON:-design.json}
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || fail "cannot read $design"
for file in $files; do
  [ -f "$file" ] || fail "$file of $design not found"
done

# The bad input is the covariance unit with its unit gate no longer forced open in reset
if [ $mode = bad ]; then
  sed 's/busy || !reset_n)/busy)/' rtl/cov_unit.sv > $folder/cov_unit.sv
  cmp -s rtl/cov_unit.sv $folder/cov_unit.sv && fail "the bad copy of rtl/cov_unit.sv is unchanged"
  files=$(echo "$files" | sed "s#rtl/cov_unit.sv#$folder/cov_unit.sv#")
fi

# ELABORATION
# Icarus 13 cannot elaborate this RTL (unpacked arrays of packed structs, multi-dimensional packed
# arrays), so yosys elaborates it and writes it back as Verilog without optimizing it. The cell and
# macro models stay separate modules.
cat > $folder/elaborate.ys <<EOF
read_verilog -lib $(echo tb/models/*.v)
read_slang --top irc_node $files
hierarchy -top irc_node
write_verilog -noattr $folder/irc_node.v
EOF
yosys -q -l $folder/yosys.log -s $folder/elaborate.ys > /dev/null 2>&1 || fail "yosys elaboration failed, see $folder/yosys.log"

# CLOCK-GATE PROBES
gates=$(grep -o '^ *ICGx2_ASAP7_75t_L [^(]*' $folder/irc_node.v | sed 's/^ *ICGx2_ASAP7_75t_L *//; s/ *$//')
[ -n "$gates" ] || fail "no clock-gate cell found in the elaborated design"
{
  echo "function integer total_gates;"
  echo "  total_gates = $(echo "$gates" | wc -l);"
  echo "endfunction"
  for state in open unknown; do
    [ $state = open ] && test="!== 1'b0" || test="=== 1'bx"
    echo "function integer ${state}_gates;"
    echo "  begin"
    echo "    ${state}_gates = 0;"
    echo "$gates" | while read -r gate; do
      echo "    if (dut.$gate .enable_latch $test) begin ${state}_gates = ${state}_gates + 1; \$display(\"INFO $state gate %s\", \"$gate\"); end"
    done
    echo "  end"
    echo "endfunction"
  done
} > $folder/gates.vh

# SIMULATION
iverilog -g2012 -I $folder -s reset_tb -o $folder/reset_tb.vvp \
  checks/four_state/reset_tb.sv $folder/irc_node.v tb/models/fakeram*.v checks/four_state/ICGx2_ASAP7_75t_L.v \
  > $folder/iverilog.log 2>&1 \
  || { grep -m5 -i error $folder/iverilog.log; fail "iverilog failed, see $folder/iverilog.log"; }
timeout 900 vvp -n $folder/reset_tb.vvp > $folder/sim.log 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out"
grep -E '^(ERROR|INFO)' $folder/sim.log | grep -v ' gate ' | head -20
grep -m10 -E 'INFO (open|unknown) gate' $folder/sim.log
verdict=$(grep -E '^FOUR_STATE (PASS|FAIL)' $folder/sim.log | tail -1)
[ -n "$verdict" ] || fail "simulation ended without a verdict (exit $status), see $folder/sim.log"
[ "$verdict" = "FOUR_STATE PASS" ] && [ $status -eq 0 ] || fail "${verdict#FOUR_STATE FAIL: }"
echo "FOUR_STATE PASS"
