source flow/common.tcl
load_design $build_dir/5_1_global_route.odb 1
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# DETAILED ROUTE
detailed_route \
  -output_drc $build_dir/5_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
write_db $build_dir/5_route.odb
