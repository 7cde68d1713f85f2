source flow/common.tcl
load_design $build_dir/5_1_global_route.odb 1
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# SLOW-CORNER HOLD
# This session loads the slow corner alone, so chain_in gets its slow-corner minimum delay of -200 ps. With both
# corners loaded the fast corner would have to meet it too, which no delay within the setup window can. Hold is
# repaired on placement estimates, which is fast; the routed database gets its own repair with extracted wires.
estimate_parasitics -placement
report_stage slow_corner
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
global_route \
  -congestion_iterations 30 \
  -congestion_report_file $build_dir/5_route_congestion_final.rpt
estimate_parasitics -global_routing
report_stage slow_corner_repaired

# DETAILED ROUTE
detailed_route \
  -output_drc $build_dir/5_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
write_db $build_dir/5_route.odb
