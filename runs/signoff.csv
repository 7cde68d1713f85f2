name,figure,value
irc_node,bench_cycles_per_element,8
irc_node,bench_power_window_end_ns,15993
irc_node,bench_power_window_start_ns,7641
irc_node,cell_area_um2,11571.1
irc_node,core_area_um2,31283.2
irc_node,die_area_um2,32055.1
irc_node,excepted_endpoints,956
irc_node,exceptions,15
irc_node,hold_slack_ns,0.001115
irc_node,max_delays_ns,1
irc_node,period_ns,1
irc_node,power_mw,34.5536
irc_node,setup_slack_ns,0.001912
irc_node,synth_cells,63210
irc_node,timed_endpoints,50948
irc_node,wire_length_um,489538
