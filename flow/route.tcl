source flow/common.tcl
load_design $build_dir/5_cts.odb 1
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Signals stay on M2 to M7 (M1 carries the cell pins and rails, M8 and M9 the supply mesh)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route \
  -congestion_iterations 30 \
  -congestion_report_file $build_dir/5_route_congestion.rpt \
  -verbose
estimate_parasitics -global_routing
report_stage global_route

# SETUP ON GLOBAL ROUTES
# The routed clock and signal wires replace the placement estimates, so setup is repaired once more, with the
# router following each change.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
# The incremental router stops on any overflow that the new buffers leave; it is reported and left to the
# detailed router instead
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/5_route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage repaired_route

# HOLD AFTER GLOBAL ROUTE
# Both modes at both corners, with a margin for the routed wires, on placement estimates. With the routes'
# parasitics, live or read back as annotations, the resizer had not passed the first of 3,931 endpoints after seven
# minutes. The ECO stage repairs what the detailed wires leave, on their extracted parasitics.
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
global_route \
  -congestion_iterations 30 \
  -congestion_report_file $build_dir/5_route_congestion_hold.rpt
estimate_parasitics -global_routing
report_stage hold_route
write_db $build_dir/5_1_global_route.odb
