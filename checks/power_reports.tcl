foreach name {POWER_DB POWER_SPEF POWER_VCD POWER_REPORT TYPICAL_LIBS MACRO_LIBS FUNC_SDC PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "POWER_REPORT FAIL: $name is not set"
    exit 1
  }
}
foreach path [list $::env(POWER_DB) $::env(POWER_VCD) $::env(FUNC_SDC)] {
  if {![file exists $path]} {
    puts "POWER_REPORT FAIL: $path not found"
    exit 1
  }
}
if {[info exists ::env(POWER_SCOPE)]} {
  set scope $::env(POWER_SCOPE)
} else {
  set scope TOP/irc_node_tb/dut
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# LIBRARIES AT TT
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(TYPICAL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# DESIGN AND CONSTRAINTS
read_db $::env(POWER_DB)
read_sdc $::env(FUNC_SDC)

# PARASITICS
# The word "placement" estimates them from the placed database, for trial figures before routing
if {$::env(POWER_SPEF) eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  read_spef $::env(POWER_SPEF)
  set parasitics "extracted, $::env(POWER_SPEF)"
}

# ACTIVITY
read_vcd -scope $scope $::env(POWER_VCD)

# REPORT
set report [open $::env(POWER_REPORT) w]
puts $report "Database $::env(POWER_DB)"
puts $report "Activity $::env(POWER_VCD), scope $scope"
puts $report "Parasitics $parasitics"
close $report
report_activity_annotation >> $::env(POWER_REPORT)
report_power -digits 4 >> $::env(POWER_REPORT)
puts "POWER_REPORT written to $::env(POWER_REPORT)"
