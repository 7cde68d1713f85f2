source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take a wider derate at every corner
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# TEST CONTROLS
# Scan is held off in function. The flow sets FLOW_SCAN_FREE to leave both controls free, so that shift paths and
# the clock gates' test pins get hold repair there too. They switch only with the clocks at the shift period, so
# their own paths are then bounded by that period, across the ring crossing too.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} else {
  set_max_delay 10000 -from [get_ports {scan_en scan_mode}]
}

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# CORE INTERFACES
set core_clock [at_mean_arrival clk]

set_input_delay {*}$core_clock -max 450 [get_ports {ant_* rec_*}]
set_input_delay {*}$core_clock -min 0 [get_ports {ant_* rec_*}]

set_input_delay {*}$core_clock -max 500 [get_ports bcast_in_*]
set_input_delay {*}$core_clock -min 0 [get_ports bcast_in_*]
set_output_delay {*}$core_clock -max 500 [get_ports bcast_out_*]
set_output_delay {*}$core_clock -min 0 [get_ports bcast_out_*]

set_input_delay {*}$core_clock -max 400 [get_ports cov_ready]
set_input_delay {*}$core_clock -min 0 [get_ports cov_ready]
set_output_delay {*}$core_clock -max 400 [get_ports {cov_data cov_valid}]
set_output_delay {*}$core_clock -min 0 [get_ports {cov_data cov_valid}]

# CHAIN
# The upstream node launches chain_out from a short branch at its clock pin, so its data reaches chain_in ahead
# of our mean edge. The minimum input delay that this lead gives depends on the built tree and the corner, and is
# set in its own file.
set_input_delay {*}$core_clock -max 650 [get_ports chain_in_*]

# The next node counts chain_out from our clock pin, so the tree's insertion is part of the budget
set_output_delay -clock clk -max 650 [get_ports chain_out_*]
set_output_delay -clock clk -min 0 [get_ports chain_out_*]

# SCAN PORTS
# Chains 0 to 7 shift on clk, chain 8 on ring_clk
set core_scan_in {}
set core_scan_out {}
foreach chain {0 1 2 3 4 5 6 7} {
  lappend core_scan_in scan_in\[$chain\]
  lappend core_scan_out scan_out\[$chain\]
}

set_input_delay {*}$core_clock -max 400 [get_ports [concat scan_en scan_mode $core_scan_in]]
set_input_delay {*}$core_clock -min 0 [get_ports [concat scan_en scan_mode $core_scan_in]]
set_output_delay {*}$core_clock -max 400 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]

# RING INTERFACE
set ring_clock [at_mean_arrival ring_clk]

set_input_delay {*}$ring_clock -max 8000 [get_ports {ring_in_* scan_in[8]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_* scan_in[8]}]
set_output_delay {*}$ring_clock -max 8000 [get_ports {ring_out_* scan_out[8]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_* scan_out[8]}]

# CLOCK CROSSINGS
# The two clocks are asynchronous. Every path between them goes through the request/acknowledge handshake or a
# two-flop synchronizer, so only the skew between bits of a crossing word matters. It is bound to one core cycle.
# Handshake request, payload and synchronizer inputs from the ring
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Handshake acknowledge, status and synchronizer inputs from the core
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold relation from the ring clock to the core clock
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold relation from the core clock to the ring clock
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ASYNCHRONOUS RESETS
# Both resets assert asynchronously and are released through two-flop synchronizers, so the pin has no clock.
# Bound its wire to the synchronizers to one core cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The synchronizers absorb the release, so there is no hold relation at the pin
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
