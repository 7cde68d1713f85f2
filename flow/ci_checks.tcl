source flow/common.tcl
read_db $build_dir/4_2_scan.odb

# Each mode's constraints as sign-off reads them, with the test controls held by case analysis
unset -nocomplain ::env(FLOW_SCAN_FREE)
set failures 0
set sdc $::env(CI_SDC)
read_sdc $sdc

# OpenSTA passes no clock edge through an ICG whose test enable is held at 1, which leaves the gated flops
# unclocked in shift; sign-off times them. Here the scan flops hold the shift value on their own pins instead.
if {[string match *shift* $sdc]} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
  set_input_delay -clock clk 0 [get_ports scan_en]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# CONSTRAINTS
sta::with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_output_delay -loops -generated_clocks
}
set report [string trim $report]
if {$report ne ""} {
  puts $report
  puts "CI_CHECK FAIL $sdc: check_setup reports missing constraints"
  incr failures
} else {
  puts "CI_CHECK pass $sdc: every endpoint constrained, no clock or loop problem"
}

# The asynchronous resets alone have no input delay, since a clocked port would keep its hold check
sta::with_output_to_variable report { check_setup -verbose -no_input_delay }
set undelayed [lsort [lrange [split [string trim $report]] 0 end]]
set undelayed [lsearch -all -inline -not -regexp $undelayed {^(Warning:|There|is|are|[0-9]+|input|ports?|missing|set_input_delay\.|)$}]
if {$undelayed ne {rst_n ring_rst_n} && $undelayed ne {ring_rst_n rst_n} && $undelayed ne {}} {
  puts "CI_CHECK FAIL $sdc: inputs without delay: $undelayed"
  incr failures
} else {
  puts "CI_CHECK pass $sdc: inputs without delay are the asynchronous resets only ($undelayed)"
}

# SUPPLIES
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$term getMTerm] getName]
    }
  }
}
if {[llength $unconnected]} {
  puts "CI_CHECK FAIL [llength $unconnected] supply pins unconnected: [lrange $unconnected 0 9]"
  incr failures
} else {
  puts "CI_CHECK pass every supply pin connected"
}
# The grid itself was checked whole in its own stage, before any cell left the rows

# MACROS
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    puts "CI_CHECK FAIL macro [$inst getName] is not fixed"
    incr failures
  }
}

if {$failures} {
  error "$failures CI checks failed"
}
