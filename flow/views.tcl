set_thread_count $::env(THREADS)
set build_dir $::env(BUILD_DIR)
set views_dir $build_dir/views
set corner $::env(VIEWS_CORNER)
file mkdir $views_dir

# LIBRARIES OF THE CORNER
# One corner a session, because write_timing_model with several corners loaded gives the fast model the slow
# clock-to-output
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set corner_libs [dict get [list ss $::env(SLOW_LIBS) tt $::env(TYPICAL_LIBS) ff $::env(FAST_LIBS)] $corner]
foreach lib [concat $corner_libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# CONSTRAINTS FOR THE TIMING MODEL
# write_timing_model counts the driving cell of the clock port into every arc (about 25 ps), so the model is
# written from a copy of the functional SDC without set_driving_cell
set sdc_file [open $::env(FUNC_SDC)]
set sdc_lines [split [read $sdc_file] \n]
close $sdc_file
set model_lines [lsearch -all -inline -not -regexp $sdc_lines {^\s*set_driving_cell\s}]
if {[llength $sdc_lines] - [llength $model_lines] != 1} {
  puts "VIEWS FAIL: expected one set_driving_cell line in $::env(FUNC_SDC)"
  exit 1
}
set model_sdc $views_dir/irc_node_model.sdc
set sdc_file [open $model_sdc w]
puts -nonewline $sdc_file [join $model_lines \n]
close $sdc_file

read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $model_sdc
read_sdc $::env(CHAIN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# LAYOUT ABSTRACT AND NETLIST
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/irc_node.lef
  write_verilog $views_dir/irc_node.v
}

# PARASITICS
# The kit has one extraction rule set, so the SPEF of every corner has the same content
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views_dir/irc_node_$corner.spef
read_spef $views_dir/irc_node_$corner.spef

# TIMING MODEL
# The model holds nominal delays: write_timing_model leaves out the derates, the clock uncertainty and CRPR. It is
# kept in a work folder, and the hand-off views are made from it below.
set model_dir $build_dir/views_model
file mkdir $model_dir
set nominal_lib $model_dir/irc_node_${corner}_nominal.lib
write_timing_model -library_name irc_node_$corner -cell_name irc_node $nominal_lib

# DERATED ARCS OF THE BLOCK
# Every port arc is timed again under the model's conditions, with the block's derates and reconvergence credit.
# The uncertainty is left out, because the top adds its own. The clock pins take an ideal edge, as in the model.
# Hold arcs take the sharpest edge at the data pins, and setup arcs the slowest edge of the node's own chain_out
# outputs into the 10 fF of the port budgets, so that neither is kinder than a hop within its budget.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

set lib_file [open $nominal_lib]
set lib_lines [split [read $lib_file] \n]
close $lib_file
set budget_load 10.0
set loads {}
set setup_slew 0.0
set pin ""
set table ""
foreach line $lib_lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^\s*(\w+)\(template_1\) \{} $line -> table]} {
    continue
  }
  if {[regexp {^\s*index_1\("([^"]+)"\);} $line -> index]} {
    set index [split [string map {" " ""} $index] ,]
    if {![llength $loads]} {
      set loads $index
    }
  }
  if {[string match chain_out_* $pin] && $table in {rise_transition fall_transition}
      && [regexp {^\s*values\("([^"]+)"\);} $line -> values]} {
    set values [split [string map {" " ""} $values] ,]
    for {set point 1} {$point < [llength $index] - 1 && [lindex $index $point] < $budget_load} {incr point} {}
    lassign [lrange $index [expr {$point - 1}] $point] load_low load_high
    lassign [lrange $values [expr {$point - 1}] $point] slew_low slew_high
    set slew [expr {$slew_low + ($slew_high - $slew_low) * ($budget_load - $load_low) / ($load_high - $load_low)}]
    set setup_slew [expr {max($setup_slew, $slew)}]
  }
}
if {![llength $loads] || $setup_slew <= 0} {
  puts "VIEWS FAIL: no load index or chain_out transition in $nominal_lib"
  exit 1
}

source flow/port_arcs.tcl
set arcs_file [open $model_dir/irc_node_${corner}_derated.txt w]
puts $arcs_file [format "slew %.3f" $setup_slew]
set arc_count [write_output_arcs $arcs_file $loads]
set_input_transition 0 [data_inputs]
incr arc_count [write_check_arcs $arcs_file min]
set_input_transition $setup_slew [data_inputs]
incr arc_count [write_check_arcs $arcs_file max]
close $arcs_file
puts [format "VIEWS %s: %s and %d derated arcs, setup arcs at a %.1f ps edge" $corner [file tail $nominal_lib] \
  $arc_count $setup_slew]
