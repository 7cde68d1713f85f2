set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)

# LIBRARIES OF THE CORNER
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set corner_libs [dict get [list ss $::env(SLOW_LIBS) tt $::env(TYPICAL_LIBS) ff $::env(FAST_LIBS)] $corner]
foreach lib [concat $corner_libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# ROUTED DESIGN WITH THE MODEL'S CONSTRAINTS AND THE EXTRACTED WIRES OF THE VIEWS
# In the order of the views' own session, which reads the wires last
read_db $::env(VIEWS_DB)
set ::clock_tree_built 1
foreach sdc $::env(VIEWS_SDC) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $views_dir/irc_node_$corner.spef

# BLOCK'S DERATED ARCS
# With the block's derates and reconvergence credit, and without uncertainty, which the top adds with its own.
# The clock pins take an ideal edge, as in the nominal model. Hold arcs take the sharpest edge at the data pins
# and setup arcs the given one. A session that had written the timing model, or changed the input edges, gave
# outputs into 1.44 fF up to 0.9 ps away from a fresh one, so the arcs get a session of their own and the
# outputs are timed first.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
source flow/port_arcs.tcl
set arcs_file [open $::env(VIEWS_ARCS) w]
puts $arcs_file "slew $::env(VIEWS_SETUP_SLEW)"
set arc_count [write_output_arcs $arcs_file $::env(VIEWS_LOADS)]
set_input_transition 0 [data_inputs]
incr arc_count [write_check_arcs $arcs_file min]
set_input_transition $::env(VIEWS_SETUP_SLEW) [data_inputs]
incr arc_count [write_check_arcs $arcs_file max]
close $arcs_file
puts "VIEWS_TIMING $corner $arc_count arcs"
