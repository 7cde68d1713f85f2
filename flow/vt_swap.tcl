source flow/common.tcl
load_design $build_dir/5_3_eco.odb 1
set_propagated_clock [all_clocks]

# ROUTED PARASITICS
# Cells here only change threshold voltage, which keeps every pin and obstruction shape, so the wires and their
# extracted parasitics stay valid and no routing follows.
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_3_eco.spef
}
read_constraints
report_stage eco_routed

proc report_chain_in {stage} {
  set figures {}
  foreach {corner side} {slow max fast min slow min} {
    set path [lindex [find_timing_paths -from [get_ports chain_in_*] -path_delay $side -corner $corner \
      -group_path_count 1] 0]
    lappend figures [format "%s %s %.1f" $corner [dict get {max setup min hold} $side] \
      [sta::time_sta_ui [$path slack]]]
  }
  puts "VT_REPORT chain_in $stage: [join $figures {, }] ps"
}
report_chain_in routed

proc endpoint_slack {pin corner side} {
  set path [lindex [find_timing_paths -to $pin -path_delay $side -corner $corner -group_path_count 1] 0]
  if {$path eq ""} {
    error "VT swap: no timed path to [get_full_name $pin] at $corner"
  }
  return [sta::time_sta_ui [$path slack]]
}

proc worst_slack_through {cell corner side} {
  set pins [get_pins -of_objects $cell -filter "direction == output"]
  set path [lindex [find_timing_paths -through $pins -path_delay $side -corner $corner -group_path_count 1] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [sta::time_sta_ui [$path slack]]
}

# Clock delay cells keep their threshold voltage: a path's pins start at the clock source
proc drives_clock {cell} {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL"} {
    return 1
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# A cell's master one threshold voltage faster or slower, or nothing at the end of the range
proc neighbour_vt {cell direction} {
  if {![regexp {^(.+_ASAP7_75t_)(SL|L|R)$} [get_property $cell ref_name] -> stem vt]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set name $stem[lindex $order $index]
  if {![llength [get_lib_cells -quiet */$name]]} {
    return ""
  }
  return $name
}

# Endpoint pins and the pins of their worst paths under a slack, read before any change, since a change makes the
# timer's path objects stale
proc short_paths {side corner slack} {
  set found {}
  foreach end [find_timing_paths -path_delay $side -corner $corner -slack_max $slack -group_path_count 1000 \
    -endpoint_path_count 1] {
    lappend found [$end pin] [[$end path] pins]
  }
  return $found
}

set chain_in_endpoints [get_fanout -from [get_ports chain_in_*] -endpoints_only -flat]
set chain_in_names [lmap pin $chain_in_endpoints {get_full_name $pin}]
set faster 0
set slower 0

# SETUP
# Each data cell on the worst path to an endpoint under VT_SETUP_MARGIN at the slow corner becomes one threshold
# voltage faster, round by round
for {set round 0} {$round < 6} {incr round} {
  set swapped_now 0
  foreach {pin path_pins} [short_paths max slow $::env(VT_SETUP_MARGIN)] {
    if {[get_full_name $pin] in $chain_in_names} {
      continue
    }
    foreach path_pin $path_pins {
      set cell [get_cells -of_objects $path_pin]
      if {[drives_clock $cell] || [string match chain_in_hold_* [get_full_name $cell]]} {
        continue
      }
      set master [neighbour_vt $cell faster]
      if {$master ne ""} {
        replace_cell $cell $master
        incr swapped_now
      }
    }
  }
  incr faster $swapped_now
  if {!$swapped_now} {
    break
  }
}
puts "VT_REPORT setup: $faster cells one threshold voltage faster"

# CAPTURE CLOCK
# An endpoint still short after that has no faster cell left on its data path (on the sixth pass, the covariance
# write-back, SLVT from end to end). The leaf buffer that clocks its register then becomes one threshold voltage
# slower, which delays the capture clock of that leaf alone, while every register on the leaf keeps
# VT_HOLD_MARGIN of hold at FF and VT_SETUP_MARGIN on the paths that it launches, and its clock pins stay under
# CLOCK_SLEW_TARGET. A leaf that clocks a port register is left alone, since sign-off holds those to the mean.
set skipped_inputs [get_ports {clk ring_clk rst_n ring_rst_n scan_en scan_mode}]
set port_registers {}
foreach port [get_ports -filter "direction == input" *] {
  if {[lsearch -exact $skipped_inputs $port] < 0} {
    lappend port_registers {*}[lmap cell [get_fanout -from $port -endpoints_only -only_cells -flat] {get_full_name $cell}]
  }
}
foreach port [get_ports -filter "direction == output" *] {
  lappend port_registers {*}[lmap cell [get_fanin -to $port -startpoints_only -only_cells -flat] {get_full_name $cell}]
}
set port_registers [lsort -unique $port_registers]

proc leaf_keeps_margins {sinks} {
  foreach sink $sinks {
    if {[get_property $sink slew_max] > $::env(CLOCK_SLEW_TARGET)} {
      return 0
    }
    set cell [get_cells -of_objects $sink]
    set data_pins [get_pins -of_objects $cell -filter "direction == input && lib_pin_name != CLK"]
    set path [lindex [find_timing_paths -to $data_pins -path_delay min -corner fast -group_path_count 1] 0]
    if {$path ne "" && [sta::time_sta_ui [$path slack]] < $::env(VT_HOLD_MARGIN)} {
      return 0
    }
    if {[worst_slack_through $cell slow max] < $::env(VT_SETUP_MARGIN)} {
      return 0
    }
  }
  return 1
}

set leaf_steps 0
foreach {pin path_pins} [short_paths max slow $::env(VT_SETUP_MARGIN)] {
  if {[get_full_name $pin] in $chain_in_names} {
    continue
  }
  set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]
  if {![llength $clock_pin]} {
    continue
  }
  set clock_net [get_nets -of_objects $clock_pin]
  set leaf [get_cells -of_objects [get_pins -of_objects $clock_net -filter "direction == output"]]
  if {![string match BUF* [get_property $leaf ref_name]]} {
    continue
  }
  set sinks [get_pins -of_objects $clock_net -filter "direction == input"]
  set clocks_port_register 0
  foreach sink $sinks {
    if {[get_full_name [get_cells -of_objects $sink]] in $port_registers} {
      set clocks_port_register 1
    }
  }
  if {$clocks_port_register} {
    continue
  }
  while {[endpoint_slack $pin slow max] < $::env(VT_SETUP_MARGIN)} {
    set master [neighbour_vt $leaf slower]
    if {$master eq ""} {
      break
    }
    set old [get_property $leaf ref_name]
    replace_cell $leaf $master
    if {![leaf_keeps_margins $sinks]} {
      replace_cell $leaf $old
      break
    }
    incr leaf_steps
    puts "VT_REPORT capture clock: [get_full_name $leaf] now $master for [get_full_name $pin]"
  }
}
puts "VT_REPORT capture clock: $leaf_steps leaf buffers one threshold voltage slower"

# HOLD
# On the worst path to an endpoint under VT_HOLD_MARGIN at the fast corner, one cell at a time becomes one threshold
# voltage slower while the worst setup through it at the slow corner stays at VT_SETUP_MARGIN
foreach {pin path_pins} [short_paths min fast $::env(VT_HOLD_MARGIN)] {
  if {[get_full_name $pin] in $chain_in_names} {
    continue
  }
  foreach path_pin [lreverse $path_pins] {
    if {[endpoint_slack $pin fast min] >= $::env(VT_HOLD_MARGIN)} {
      break
    }
    set cell [get_cells -of_objects $path_pin]
    if {[drives_clock $cell]} {
      continue
    }
    set master [neighbour_vt $cell slower]
    if {$master eq ""} {
      continue
    }
    set old [get_property $cell ref_name]
    replace_cell $cell $master
    if {[worst_slack_through $cell slow max] < $::env(VT_SETUP_MARGIN)} {
      replace_cell $cell $old
    } else {
      incr slower
    }
  }
}
puts "VT_REPORT hold: $slower cells one threshold voltage slower"

# CHAIN_IN WINDOW
# The ECO stage chose each capture register's hold buffers on estimates that left their own wires out. On the
# extracted wires a register under CHAIN_IN_WINDOW_SETUP at SS gets faster buffers while its hold at FF stays at
# CHAIN_IN_WINDOW_HOLD, and one under that hold gets slower buffers while its setup stays at CHAIN_IN_WINDOW_SETUP.
set window_steps 0
foreach pin $chain_in_endpoints {
  set buffers {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while 1 {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [string match chain_in_hold_* [[$term getInst] getName]]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend buffers [get_cells [$driver getName]]
    set net [[$driver findITerm A] getNet]
  }
  foreach {direction need keep} {faster {slow max CHAIN_IN_WINDOW_SETUP} {fast min CHAIN_IN_WINDOW_HOLD}
                                  slower {fast min CHAIN_IN_WINDOW_HOLD} {slow max CHAIN_IN_WINDOW_SETUP}} {
    lassign $need need_corner need_side need_limit
    lassign $keep keep_corner keep_side keep_limit
    foreach cell $buffers {
      if {[endpoint_slack $pin $need_corner $need_side] >= $::env($need_limit)} {
        break
      }
      while {[endpoint_slack $pin $need_corner $need_side] < $::env($need_limit)} {
        set master [neighbour_vt $cell $direction]
        if {$master eq ""} {
          break
        }
        set old [get_property $cell ref_name]
        replace_cell $cell $master
        if {[endpoint_slack $pin $keep_corner $keep_side] < $::env($keep_limit)} {
          replace_cell $cell $old
          break
        }
        incr window_steps
      }
    }
  }
}
puts "VT_REPORT chain_in hold buffers changed by a threshold voltage: $window_steps steps"
report_chain_in swapped
report_stage swapped

write_db $build_dir/5_4_vt_swap.odb
