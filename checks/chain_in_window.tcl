# Usage: CHAIN_DB=... CHAIN_SPEF=... ROLE=slow|typical|fast openroad -no_init -exit checks/chain_in_window.tcl
set role $::env(ROLE)
set ::SIGNOFF_ROLE $role
set corner [dict get {slow SS typical TT fast FF} $role]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set chain_sdc constraints/irc_node_chain_in.sdc
if {[info exists ::env(CHAIN_SDC)]} {
  set chain_sdc $::env(CHAIN_SDC)
}

# Skew allowed between adjacent nodes' clk pins, the smallest load of a hop, and the smallest window accepted.
# The integration notes state both hop figures as requirements on the chip.
set skew_allowance 25.0
set hop_load 10.0
set window_margin 10.0

proc fail {message} {
  puts "CHAIN_IN_WINDOW FAIL $::role: $message"
  exit 1
}

# LIBRARIES OF THE CORNER
set libs {}
foreach vt {LVT RVT SLVT} {
  set libs [concat $libs [glob -nocomplain $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[0-2\]*.lib*]]
}
if {[llength $libs] != 15} {
  fail "expected 15 standard-cell libraries at $corner, found [llength $libs]"
}
foreach lib [concat $libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib] {
  read_liberty $lib
}

# ROUTED DESIGN
foreach name {CHAIN_DB CHAIN_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "$name not given or not found"
  }
}
# The wires are read ahead of the constraints, which pick the register nearest the mean arrival as the
# reference of the input delays. Read after them, the reference was picked without wires and stood 12 ps
# earlier than sign-off's at FF, so hold read 8 to 12 ps below sign-off's figures.
read_db $::env(CHAIN_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(CHAIN_SPEF)
set ::clock_tree_built 1
read_sdc constraints/irc_node_func.sdc
read_sdc $chain_sdc
set_propagated_clock [all_clocks]
if {![info exists ::chain_in_leads] || ![dict exists $::chain_in_leads $role]} {
  fail "$chain_sdc gives no lead for $role"
}
set sdc_lead [dict get $::chain_in_leads $role]

# LEAD OF THE UPSTREAM LAUNCH
# The earliest chain_out change at the pin with the smallest hop load, against the mean insertion; the skew
# allowance between the two clk pins is added.
set_load $hop_load [get_ports chain_out_*]
set earliest [find_timing_paths -to [get_ports chain_out_*] -path_delay min -group_path_count 1]
if {![llength $earliest]} {
  fail "no timed path to chain_out"
}
set earliest_change [sta::time_sta_ui [[lindex $earliest 0] data_arrival_time]]
set mean [mean_clock_arrival clk]
set derived_lead [expr {$mean - $earliest_change + $skew_allowance}]
set_load 10 [get_ports chain_out_*]
puts [format "CHAIN_IN_WINDOW %s hop load %.2f fF, earliest chain_out change %.1f ps, mean insertion %.1f ps" \
  $role $hop_load $earliest_change $mean]
puts [format "CHAIN_IN_WINDOW %s lead derived %.1f ps, in the constraints %.1f ps" $role $derived_lead $sdc_lead]

# SLACK ON THE CHAIN INPUTS
set inputs [get_ports chain_in_*]
set slack {}
foreach side {max min} {
  set paths [find_timing_paths -from $inputs -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    fail "no timed path from chain_in"
  }
  dict set slack $side [sta::time_sta_ui [[lindex $paths 0] slack]]
}
set setup_slack [dict get $slack max]
set hold_slack [dict get $slack min]
report_checks -from $inputs -path_delay min -digits 1
report_checks -from $inputs -path_delay max -digits 1
puts [format "CHAIN_IN_WINDOW %s setup %.1f ps hold %.1f ps window %.1f ps" $role $setup_slack $hold_slack \
  [expr {$setup_slack + $hold_slack}]]

# VERDICT
set failures {}
if {$sdc_lead < $derived_lead - 0.05} {
  lappend failures "the constraints' lead is [format %.1f [expr {$derived_lead - $sdc_lead}]] ps smaller than the derived one"
}
if {$hold_slack < 0} {
  lappend failures "hold misses"
}
if {$role eq "slow" && $setup_slack < $window_margin} {
  lappend failures "setup slack under the window margin of $window_margin ps"
}
if {$role ne "slow" && $setup_slack < 0} {
  lappend failures "setup misses"
}
if {[llength $failures]} {
  fail [join $failures ", "]
}
puts "CHAIN_IN_WINDOW PASS $role"
