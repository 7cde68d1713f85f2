#!/bin/sh
# Usage: checks/cell_models.sh NETLIST FOLDER, writes FOLDER/cells.v and FOLDER/extra_cells.v
set -u
netlist=$1
folder=$2

[ -n "${FLOW_HOME:-}" ] || { echo "FLOW_HOME is not set"; exit 1; }
platform_libs=$FLOW_HOME/platforms/asap7/lib/NLDM

# LIBERTY TO VERILOG
for vt in LVT RVT SLVT; do
  for library in $platform_libs/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz \
                 $platform_libs/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
                 $platform_libs/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz \
                 $platform_libs/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib \
                 $platform_libs/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz; do
    [ -f "$library" ] || { echo "$library not found"; exit 1; }
    echo "read_liberty -ignore_miss_func $library"
  done
done > $folder/cells.ys
echo "write_verilog -noattr $folder/cells.v" >> $folder/cells.ys
yosys -q -l $folder/cells.log -s $folder/cells.ys > /dev/null 2>&1 || { echo "yosys could not read the Liberty"; exit 1; }

# CELLS WITHOUT A LIBERTY FUNCTION
# Liberty gives the clock gate only as a state table, so every ICG size takes the function of the
# testbench model. Taps, fillers and decaps have no signal pins.
grep -o '^ *[A-Za-z0-9_]*_ASAP7_75t_[A-Z]*' "$netlist" | sed 's/ //g' | sort -u > $folder/used_cells.txt
for cell in $(grep -E '^(ICG|TAPCELL|FILLER|DECAP)' $folder/used_cells.txt); do
  case $cell in
    ICG*) sed "s/ICGx2_ASAP7_75t_L/$cell/" tb/models/ICGx2_ASAP7_75t_L.v ;;
    *) printf 'module %s;\nendmodule\n' $cell ;;
  esac
done > $folder/extra_cells.v

# Only cell pins are traced for power, so the models' internal signals are hidden from the tracer
for models in $folder/cells.v $folder/extra_cells.v; do
  awk '
    /^ *module / { split("", ports); hidden = 0 }
    /^ *(input|output|inout)[ \t]/ { line = $0; gsub(/[,;()]/, " ", line); n = split(line, words, " "); ports[words[n]] = 1 }
    /^ *(wire|reg)[ \t]/ && !hidden { line = $0; gsub(/;/, "", line); n = split(line, words, " "); if (!(words[n] in ports)) { print "/* verilator tracing_off */"; hidden = 1 } }
    /^ *endmodule/ && hidden { print "/* verilator tracing_on */"; hidden = 0 }
    { print }
  ' $models > $models.tmp && mv $models.tmp $models
done

# Every cell of the netlist must now have a model
grep -o '^module [A-Za-z0-9_]*' $folder/cells.v $folder/extra_cells.v | awk '{print $2}' | sort -u > $folder/model_cells.txt
missing=$(comm -23 $folder/used_cells.txt $folder/model_cells.txt)
[ -z "$missing" ] || { echo "no model for $(echo $missing)"; exit 1; }
