source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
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
# In shift every scan flop takes its scan input, the clock gates are open and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# CORE PORTS
set core_scan_in {}
set core_scan_out {}
foreach chain {0 1 2 3 4 5 6 7} {
  lappend core_scan_in scan_in\[$chain\]
  lappend core_scan_out scan_out\[$chain\]
}
set core_inputs [get_ports [concat ant_* rec_* chain_in_* bcast_in_* cov_ready $core_scan_in]]
set core_outputs [get_ports [concat bcast_out_* cov_data cov_valid $core_scan_out]]
set core_clock [at_mean_arrival clk]

set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# The next node counts chain_out from our clock pin in shift too, as in function
set_output_delay -clock clk -max 4000 [get_ports chain_out_*]
set_output_delay -clock clk -min 0 [get_ports chain_out_*]

# RING PORTS
set ring_inputs [get_ports {ring_in_* scan_in[8]}]
set ring_outputs [get_ports {ring_out_* scan_out[8]}]
set ring_clock [at_mean_arrival ring_clk]

set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# RESETS
# The tester holds both resets inactive while it shifts, so neither pin switches in this mode
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSINGS
# Both clocks come from the tester with no defined phase between them, so each crossing keeps its functional
# bound of one core cycle and has no hold relation.
# Handshake request, payload and synchronizer inputs from the ring
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Handshake acknowledge, status and synchronizer inputs from the core
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold relation from the ring clock to the core clock
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold relation from the core clock to the ring clock
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
