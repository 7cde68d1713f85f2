name,figure,value
irc_node,bench_cycles_per_element,8
irc_node,bench_power_window_end_ns,15993
irc_node,bench_power_window_start_ns,7641
irc_node,cell_area_um2,11481.5
irc_node,core_area_um2,31074.3
irc_node,die_area_um2,31843.7
irc_node,excepted_endpoints,956
irc_node,exceptions,15
irc_node,hold_slack_ns,0.003158
irc_node,max_delays_ns,1
irc_node,period_ns,1
irc_node,power_mw,34.6409
irc_node,setup_slack_ns,0.002229
irc_node,synth_cells,61769
irc_node,timed_endpoints,50778
irc_node,wire_length_um,482468
