source flow/common.tcl
read_db $build_dir/6_final.odb
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
file mkdir $build_dir/views

# LAYOUT ABSTRACT AND NETLIST
write_abstract_lef -bloat_occupied_layers $build_dir/views/irc_node.lef
write_verilog $build_dir/views/irc_node.v
write_sdc $build_dir/views/irc_node_func.sdc

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/views/irc_node.spef
read_spef -corner slow $build_dir/views/irc_node.spef
read_spef -corner fast $build_dir/views/irc_node.spef

# TIMING MODELS
# One corner a file; the clock driver is left out of the arcs by the views SDC
write_timing_model -corner slow $build_dir/views/irc_node_ss.lib
write_timing_model -corner fast $build_dir/views/irc_node_ff.lib
