source flow/common.tcl
load_design $::env(IR_DATABASE) 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# STATIC DROP ESTIMATE
# Cell power comes from the slow corner with default activity; each SRAM adds its accessed power. The grid is
# fed over its M9 straps, as the block pins are. M8 and M9 need a resistance first.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $::env(SRAM_POWER_W) -corner slow
  }
}
set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY_VOLTAGE) -corner slow
set_pdnsim_net_voltage -net VSS -voltage 0 -corner slow
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type STRAPS
}
report_power -corner slow
