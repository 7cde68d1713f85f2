source flow/common.tcl
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
# The clock ports' driving cell would count into every arc of the timing model, so they are driven ideally here
set_drive 0 [get_ports {clk ring_clk}]
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
file mkdir $build_dir/views
set corner $::env(FLOW_CORNERS)

# LAYOUT ABSTRACT AND NETLIST
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/irc_node.lef
  write_verilog $build_dir/views/irc_node.v
}

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
if {$corner eq "slow"} {
  write_spef $build_dir/views/irc_node.spef
}
read_spef $build_dir/views/irc_node.spef

# TIMING MODEL
# One corner a session, since with both loaded the fast model takes the slow clock-to-output
write_timing_model $build_dir/views/irc_node_[dict get {slow ss fast ff} $corner].lib
