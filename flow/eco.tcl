source flow/common.tcl
load_design $build_dir/5_route.odb 1
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# ROUTED PARASITICS
# Extracted in a session of its own (flow/extract.tcl): the extractor reorders the detailed wires that it reads,
# and the router then took every net of the reordered database for new (912,723 violations after 30% of its
# first pass).
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_2_routed.spef
}
report_stage routed

# REPAIR
# Every cell's master and place is kept, so that new, resized and moved cells can be found afterwards
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# A full global route here would drop every detailed wire, so the router starts from the saved guides
global_route -start_incremental

# Setup is repaired by swapping cells of the same footprint (other threshold voltages) alone, so no cell moves:
# rebuffering and pin swaps on the routed database crashed the resizer or left nets that the router could not
# rebuild (RSZ-0074) in the second pass.
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
  -match_cell_footprint
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
report_stage repaired

# Only new and resized cells may move; every other cell keeps its place and its wires
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# WIRES TO REROUTE
# Each net on a new, resized or moved cell loses its detailed wire, so that the router routes it afresh
proc destroy_wires {insts} {
  set count 0
  foreach inst $insts {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr count
      }
    }
  }
  return $count
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed $inst
  }
}
set rerouted [destroy_wires $changed]
puts "ECO_REPORT cells changed: [llength $changed], nets to route again: $rerouted"
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/5_3_eco_congestion.rpt
if {![llength $changed]} {
  write_db $build_dir/5_3_eco.odb
  exit
}

# DETAILED ROUTE
# The router can stop on a pin without an access point (DRT-1231) on a net that was not touched. That cell's
# nets lose their wires too, and the router runs again.
set attempt 1
while {[catch {detailed_route -output_drc $build_dir/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
  if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
    error "ECO detailed route failed: $message"
  }
  set stuck {}
  foreach {match inst_name} [regexp -all -inline {([^\s/]+)/[^\s/]+} $message] {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL"} {
      lappend stuck $inst
    }
  }
  if {![llength $stuck]} {
    error "ECO detailed route: no cell named in: $message"
  }
  puts "ECO_REPORT pin without access point, [destroy_wires $stuck] more nets to route again"
  incr attempt
}

write_db $build_dir/5_3_eco.odb
