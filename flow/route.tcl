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
# Buffer removal under the incremental router left an edge usage of 65535 (GRT-0228) and stopped the stage.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal
# The incremental router stops on any overflow that the new buffers leave; it is reported and left to the
# detailed router instead
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/5_route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage repaired_route

# LATE PORT REGISTERS
# The global routes can leave port registers deep in a gated subtree later than the placement estimates did.
# Each one more than PORT_SKEW_TARGET behind the mean at a corner moves up to the input of its tree buffer.
set skipped_inputs [get_ports {clk ring_clk rst_n ring_rst_n scan_en scan_mode scan_in*}]
set port_pins {}
foreach port [get_ports -filter "direction == input" *] {
  if {[lsearch -exact $skipped_inputs $port] < 0} {
    lappend port_pins {*}[get_fanout -from $port -endpoints_only -only_cells -flat]
  }
}
foreach port [get_ports -filter "direction == output" *] {
  if {![string match scan_out* [get_full_name $port]] && ![string match chain_out_* [get_full_name $port]]} {
    lappend port_pins {*}[get_fanin -to $port -startpoints_only -only_cells -flat]
  }
}
set means {}
foreach corner $corners {
  dict set means $corner [mean_clock_arrival clk $corner]
}
set raised {}
foreach register [lsort -unique $port_pins] {
  set inst [sta::sta_to_db_inst $register]
  set term [$inst findITerm CLK]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    continue
  }
  set pin [get_pins -of_objects $register -filter "lib_pin_name == CLK"]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals clk]} {
    continue
  }
  set latest -1e9
  dict for {corner time} [dict get $arrivals clk] {
    set latest [expr {max($latest, [sta::time_sta_ui $time] - [dict get $means $corner])}]
  }
  if {$latest <= $::env(PORT_SKEW_TARGET)} {
    continue
  }
  set driver ""
  foreach load [[$term getNet] getITerms] {
    if {[$load isOutputSignal]} {
      set driver [$load getInst]
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  $term disconnect
  $term connect [[$driver findITerm A] getNet]
  lappend raised [format "%s %.1f" [$inst getName] $latest]
}
puts "ROUTE_REPORT port registers moved up a tree buffer: [llength $raised] ($raised)"

# CHAIN OUTPUT LAUNCH DELAY
# The clock tree stage judged the launch on placement estimates, which read the chain_out setup slack tens of
# picoseconds below the routed wires. Here the trials are offset by the difference that the global routes show.
set path [lindex [find_timing_paths -to [get_ports chain_out_*] -path_delay max -group_path_count 1] 0]
set routed_slack [sta::time_sta_ui [$path slack]]
set offset [expr {$routed_slack - [chain_out_setup_slack]}]
set delays [delay_chain_out_launch chain_out_route_delay $::env(CHAIN_OUT_ROUTE_MARGIN) $offset 4]
puts [format "ROUTE_REPORT chain_out setup slack %.1f ps on global routes, %.1f ps over placement estimates; \
launch delayed by %d buffers (%s), slack %.1f ps (margin %s ps)" $routed_slack $offset [llength $delays] \
  [join $delays " "] [expr {[chain_out_setup_slack] + $offset}] $::env(CHAIN_OUT_ROUTE_MARGIN)]

# HOLD AFTER GLOBAL ROUTE
# Both modes at both corners, with a margin for the routed wires, on placement estimates. With the routes'
# parasitics, live or read back as annotations, the resizer had not passed the first of 3,931 endpoints after seven
# minutes. The ECO stage repairs what the detailed wires leave, on their extracted parasitics.
estimate_parasitics -placement
repair_hold_before_route $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route \
  -congestion_iterations 30 \
  -congestion_report_file $build_dir/5_route_congestion_hold.rpt
estimate_parasitics -global_routing
report_stage hold_route
write_db $build_dir/5_1_global_route.odb
