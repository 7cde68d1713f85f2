source flow/common.tcl
load_design $build_dir/5_route.odb 1
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# ROUTED PARASITICS
# The extractor annotates nothing by itself, so its SPEF is read back for each corner; ASAP7 has one RC set
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/5_3_routed.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_3_routed.spef
}
report_stage routed

# REPAIR
# New nets keep the wire estimate of a net with no parasitics, which for hold buffers beside their loads is small
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# The resizer follows its changes in the global router, which needs routes of its own for every net. Setup is
# not repaired here: resizing and rebuffering on the routed database crashed the resizer or stopped it on nets
# whose routes the router could not rebuild around the detailed wires (RSZ-0074).
global_route -congestion_iterations 30
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)

# Only new and resized cells may move; every other cell keeps its place and its wires
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The new and resized cells' nets lose their old wires, so that the detailed router routes them afresh
set rerouted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "ECO_REPORT nets to route again: $rerouted"
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/5_3_eco_congestion.rpt
detailed_route \
  -output_drc $build_dir/5_3_eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/5_3_eco.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_3_eco.spef
}
report_stage eco
write_db $build_dir/5_3_eco.odb
