foreach name {POWER_DB POWER_SPEF POWER_VCD POWER_REPORT POWER_CORNER MACRO_LIBS FUNC_SDC PLATFORM_DIR} {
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

# LIBRARIES OF THE CORNER
# The SRAMs have one typical view, which is read at every corner
set corners {TT {TYPICAL_LIBS "0.70 V, 25 C"} SS {SLOW_LIBS "0.63 V, 100 C"}}
set corner $::env(POWER_CORNER)
if {![dict exists $corners $corner]} {
  puts "POWER_REPORT FAIL: corner $corner is not one of [dict keys $corners]"
  exit 1
}
lassign [dict get $corners $corner] libs_variable conditions
if {![info exists ::env($libs_variable)] || $::env($libs_variable) eq ""} {
  puts "POWER_REPORT FAIL: $libs_variable is not set"
  exit 1
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env($libs_variable) $::env(MACRO_LIBS)] {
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

# SRAM ACCESS
# An access is a cycle with ce_in high; its duty comes from the VCD like every other pin's activity
set sram_lines {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set enable [get_pins -quiet $name/ce_in]
  if {[llength $enable] != 1} {
    puts "POWER_REPORT FAIL: SRAM $name has no ce_in pin"
    exit 1
  }
  lassign [get_property $enable activity] density duty origin
  if {$origin ne "vcd"} {
    puts "POWER_REPORT FAIL: the activity of $name/ce_in comes from $origin, not the VCD"
    exit 1
  }
  lappend sram_lines [format "SRAM %s %s enable_duty %s" $name [[$inst getMaster] getName] $duty]
}
if {[llength $sram_lines] == 0} {
  puts "POWER_REPORT FAIL: no SRAM in $::env(POWER_DB)"
  exit 1
}

# REPORT
set report [open $::env(POWER_REPORT) w]
puts $report "Database $::env(POWER_DB)"
puts $report "Activity $::env(POWER_VCD), scope $scope"
puts $report "Parasitics $parasitics"
puts $report "Corner $corner ($conditions), SRAMs from their typical view"
puts $report [join $sram_lines \n]
close $report
report_activity_annotation >> $::env(POWER_REPORT)
report_power -digits 4 >> $::env(POWER_REPORT)
puts "POWER_REPORT written to $::env(POWER_REPORT)"

# INSTANCE TABLE
# With POWER_INSTANCES set, one line per cell: its power, the switching of its clock and output pins, the
# enable duty of a clock gate and the first cell that its output drives, for the breakdown by unit and class
if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne ""} {
  set scene [sta::cmd_scene]
  set table [open $::env(POWER_INSTANCES) w]
  puts $table [join {name master internal switching leakage total clock_density output_density enable_duty output_net net_type load driver} \t]
  set cells 0
  foreach inst [get_cells *] {
    set db_inst [sta::sta_to_db_inst $inst]
    set master [$db_inst getMaster]
    if {[$master isBlock] || [string match "TAPCELL*" [$master getName]] || [string match "FILLER*" [$master getName]] \
        || [string match "DECAP*" [$master getName]]} {
      continue
    }
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    set clock_density -
    set output_density -
    set enable_duty -
    set output_net -
    set net_type -
    set load -
    set driver -
    foreach term [$db_inst getITerms] {
      set pin_name [[$term getMTerm] getName]
      if {[$term getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [get_pins -quiet [get_full_name $inst]/$pin_name]
      if {$pin eq ""} {
        continue
      }
      lassign [get_property $pin activity] density duty origin
      if {$pin_name in {CLK A} && [$term getNet] ne "NULL"} {
        foreach source [[$term getNet] getITerms] {
          if {[$source isOutputSignal]} {
            set driver [[$source getInst] getName]
          }
        }
      }
      if {$pin_name eq "CLK"} {
        set clock_density $density
      } elseif {$pin_name eq "ENA"} {
        set enable_duty $duty
      } elseif {[$term isOutputSignal] && $output_net eq "-"} {
        set output_density $density
        set net [$term getNet]
        if {$net ne "NULL"} {
          set output_net [$net getName]
          set net_type [$net getSigType]
          foreach sink [$net getITerms] {
            if {[$sink isInputSignal]} {
              set load [[$sink getInst] getName]
              break
            }
          }
        }
      }
    }
    puts $table [join [list [$db_inst getName] [$master getName] $internal $switching $leakage $total \
      $clock_density $output_density $enable_duty $output_net $net_type $load $driver] \t]
    incr cells
  }
  close $table
  puts "POWER_REPORT $cells cells written to $::env(POWER_INSTANCES)"
}
