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

set chain_in_endpoints [get_fanout -from [get_ports chain_in_*] -endpoints_only -flat]
set chain_in_names [lmap pin $chain_in_endpoints {get_full_name $pin}]
set faster 0
set slower 0

# SETUP
# Each data cell on the worst path to an endpoint under VT_SETUP_MARGIN at the slow corner becomes one threshold
# voltage faster, round by round
for {set round 0} {$round < 6} {incr round} {
  set swapped_now 0
  foreach end [find_timing_paths -path_delay max -corner slow -slack_max $::env(VT_SETUP_MARGIN) \
    -group_path_count 1000 -endpoint_path_count 1] {
    if {[get_full_name [$end pin]] in $chain_in_names} {
      continue
    }
    foreach path_pin [[$end path] pins] {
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

# HOLD
# On the worst path to an endpoint under VT_HOLD_MARGIN at the fast corner, one cell at a time becomes one threshold
# voltage slower while the worst setup through it at the slow corner stays at VT_SETUP_MARGIN
foreach end [find_timing_paths -path_delay min -corner fast -slack_max $::env(VT_HOLD_MARGIN) \
  -group_path_count 1000 -endpoint_path_count 1] {
  set pin [$end pin]
  if {[get_full_name $pin] in $chain_in_names} {
    continue
  }
  foreach path_pin [lreverse [[$end path] pins]] {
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
