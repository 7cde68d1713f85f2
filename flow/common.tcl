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

# HOLD REPAIR BEFORE THE DETAILED ROUTE
# The margin is for the wires still to come. On the chain_in paths each picosecond of hold bought at FF costs about
# 1.7 ps of setup at SS, which the chain_in window needs, and the ECO stage buffers them again on the extracted
# wires to CHAIN_IN_HOLD_TARGET alone. So for this repair their input delays are raised by the margin, and the
# resizer stops at the constraints' lead; the chain_in constraints are read again afterwards.
proc repair_hold_before_route {margin} {
  set lead [tcl::mathfunc::max {*}[dict values $::chain_in_leads]]
  set_input_delay {*}[at_mean_arrival clk] -min [expr {$margin - $lead}] [get_ports chain_in_*]
  repair_timing -hold -hold_margin $margin -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
  read_sdc $::env(CHAIN_SDC)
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

# CHAIN OUTPUT LAUNCH DELAY
# Each picosecond that chain_out launches later widens the chain_in window of the next node, so delay cells go
# ahead of both branch buffers while the chain_out setup slack stays above the margin: at each step the slowest
# of CHAIN_OUT_DELAY_CELLS that keeps it. These are SLVT, whose FF delay is the largest share of its SS delay. Trials are timed on placement estimates, and offset adds what the routes give over them.
proc chain_out_setup_slack {} {
  estimate_parasitics -placement
  set path [lindex [find_timing_paths -to [get_ports chain_out_*] -path_delay max -group_path_count 1] 0]
  return [sta::time_sta_ui [$path slack]]
}

proc delay_chain_out_launch {prefix margin offset limit} {
  set block [ord::get_db_block]
  set branch_buffers [list [$block findInst chain_out_clock_buffer_0] [$block findInst chain_out_clock_buffer_1]]
  set delays {}
  set placed 1
  while {$placed && [llength $delays] < $limit} {
    set placed 0
    set feed [[[lindex $branch_buffers 0] findITerm A] getNet]
    foreach term [$feed getITerms] {
      if {[$term isOutputSignal]} {
        set feed_driver [$term getInst]
      }
    }
    foreach master_name $::env(CHAIN_OUT_DELAY_CELLS) {
      set name ${prefix}_[llength $delays]
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
      set delay_net [odb::dbNet_create $block ${name}_out]
      $delay_net setSigType CLOCK
      [$delay findITerm A] connect $feed
      [$delay findITerm Y] connect $delay_net
      foreach branch_buffer $branch_buffers {
        [$branch_buffer findITerm A] disconnect
        [$branch_buffer findITerm A] connect $delay_net
      }
      $delay setLocation {*}[$feed_driver getLocation]
      $delay setPlacementStatus PLACED
      if {[chain_out_setup_slack] + $offset >= $margin} {
        lappend delays $master_name
        set placed 1
        break
      }
      foreach branch_buffer $branch_buffers {
        [$branch_buffer findITerm A] disconnect
        [$branch_buffer findITerm A] connect $feed
      }
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delay_net
    }
  }
  return $delays
}
