source flow/common.tcl
load_design $build_dir/5_4_vt_swap.odb 1
set_propagated_clock [all_clocks]

# FILL
# global_connect leaves out instances kept from the resizer (the chain_out port buffers), whose supply pins would
# then join no net, so they are released first
filler_placement $::env(FILL_CELLS)
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
global_connect
check_placement

# VIEWS
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v
