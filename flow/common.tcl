set_thread_count $::env(THREADS)
set build_dir $::env(BUILD_DIR)

# LIBRARIES
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
# Both corners by default; a stage that needs one corner's constraints alone sets FLOW_CORNERS
set corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  set corner_libs [dict get [list slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS)] $corner]
  foreach lib [concat $corner_libs $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# The chain_in minimum delays come from the built tree and stand in a file of their own
proc read_constraints {} {
  read_sdc $::env(FUNC_SDC)
  read_sdc $::env(CHAIN_SDC)
}

proc load_design {odb {tree_built 0}} {
  read_db $odb
  if {$tree_built} {
    set ::clock_tree_built 1
  }
  read_constraints
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# One line a figure, found by the Makefile and the run table
proc report_stage {stage} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set std_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set std_area [expr {$std_area + $area}]
      incr cells
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts [format "PLACE_REPORT %s cells %d std_area_um2 %.1f macro_area_um2 %.1f utilization_pct %.1f" \
    $stage $cells $std_area $macro_area [expr {100.0 * ($std_area + $macro_area) / $core_area}]]
  puts [format "PLACE_REPORT %s wns_ps %.1f tns_ps %.1f hold_wns_ps %.1f" $stage \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

  # The flow leaves scan free; the functional figures hold it off as sign-off does
  if {[info exists ::env(FLOW_SCAN_FREE)]} {
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    puts [format "PLACE_REPORT %s func_wns_ps %.1f func_tns_ps %.1f func_hold_wns_ps %.1f" $stage \
      [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
    unset_case_analysis [get_ports {scan_en scan_mode}]
  }
}
