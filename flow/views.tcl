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
# kept in a work folder; flow/view_arcs.tcl times the block's derated arcs in a session of its own, and
# flow/view_liberty.py writes the hand-off views from both.
set model_dir $build_dir/views_model
file mkdir $model_dir
set nominal_lib $model_dir/irc_node_${corner}_nominal.lib
write_timing_model -library_name irc_node_$corner -cell_name irc_node $nominal_lib
puts "VIEWS $corner: [file tail $nominal_lib]"
