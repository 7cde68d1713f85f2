# Setup and hold of the chain_in ports at one corner, with that corner's minimum input delay.
# Usage: CHAIN_DB=... ROLE=slow|fast openroad -no_init -exit checks/chain_in_window.tcl
set role $::env(ROLE)
set ::SIGNOFF_ROLE $role
set corner [dict get {slow SS fast FF} $role]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES OF THE CORNER
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[0-2\]*.lib*] {
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# DESIGN AFTER THE CLOCK TREE
read_db $::env(CHAIN_DB)
set ::clock_tree_built 1
read_sdc constraints/irc_node_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(CHAIN_SPEF)]} {
  read_spef $::env(CHAIN_SPEF)
} else {
  estimate_parasitics -placement
}

# SLACK ON THE CHAIN INPUTS
set inputs [get_ports chain_in_*]
set slack {}
foreach side {max min} {
  set paths [find_timing_paths -from $inputs -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "CHAIN_IN_WINDOW FAIL $role: no timed path from chain_in"
    exit 1
  }
  dict set slack $side [expr {[[lindex $paths 0] slack] * 1e12}]
}
set setup_slack [dict get $slack max]
set hold_slack [dict get $slack min]
report_checks -from $inputs -path_delay min -digits 1
puts [format "CHAIN_IN_WINDOW %s setup %.1f ps hold %.1f ps" $role $setup_slack $hold_slack]
if {$setup_slack < 0 || $hold_slack < 0} {
  puts "CHAIN_IN_WINDOW FAIL $role"
  exit 1
}
puts "CHAIN_IN_WINDOW PASS $role"
