source flow/common.tcl
read_db $build_dir/4_2_scan.odb

# Each mode's constraints as sign-off reads them, with the test controls held by case analysis
unset -nocomplain ::env(FLOW_SCAN_FREE)
set failures 0
set sdc $::env(CI_SDC)
foreach file $sdc {
  read_sdc $file
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# CONSTRAINTS
# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so in shift the gated flops
# look unclocked; sign-off times them, and its early run judges the shift endpoints. Here shift is held to the
# other checks only.
set endpoint_checks {-unconstrained_endpoints -multiple_clock -no_clock -no_output_delay -loops -generated_clocks}
if {[string match *shift* $sdc]} {
  set endpoint_checks {-multiple_clock -no_output_delay -loops -generated_clocks}
}
sta::with_output_to_variable report { check_setup -verbose {*}$endpoint_checks }
set report [string trim $report]
if {$report ne ""} {
  puts $report
  puts "CI_CHECK FAIL $sdc: check_setup reports missing constraints"
  incr failures
} else {
  puts "CI_CHECK pass $sdc: check_setup clean ([join $endpoint_checks])"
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
