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

# CHAIN OUTPUT LAUNCH
# The upstream node's earliest chain_out change, less our mean insertion and the 25 ps of skew allowed between two
# nodes, must stay within the chain_in leads of the constraints at each corner, or the hold that they give
# chain_in is too kind. The delay cells and branch buffers between the root buffer and the chain_out registers
# become slower, one threshold voltage at a time, while a lead exceeds its figure less CHAIN_LEAD_MARGIN: at each
# step the swap that leaves the most chain_out setup slack at SS, kept only while that stays at
# CHAIN_OUT_VT_MARGIN and hold into the chain_out registers at VT_HOLD_MARGIN.
proc chain_out_leads {} {
  set leads {}
  foreach corner $::corners {
    set path [lindex [find_timing_paths -to [get_ports chain_out_*] -path_delay min -corner $corner \
      -group_path_count 1] 0]
    set earliest [sta::time_sta_ui [$path data_arrival_time]]
    dict set leads $corner [expr {[mean_clock_arrival clk $corner] - $earliest + 25.0}]
  }
  return $leads
}

proc lead_excess {leads} {
  set excess -1e9
  dict for {corner lead} $leads {
    set excess [expr {max($excess, $lead - [dict get $::chain_in_leads $corner] + $::env(CHAIN_LEAD_MARGIN))}]
  }
  return $excess
}

proc chain_out_margins {registers} {
  set path [lindex [find_timing_paths -to [get_ports chain_out_*] -path_delay max -corner slow -group_path_count 1] 0]
  set setup [sta::time_sta_ui [$path slack]]
  set data_pins [get_pins -of_objects $registers -filter "direction == input && lib_pin_name != CLK"]
  set path [lindex [find_timing_paths -to $data_pins -path_delay min -corner fast -group_path_count 1] 0]
  set hold [expr {$path eq "" ? 1e9 : [sta::time_sta_ui [$path slack]]}]
  return [list $setup $hold]
}

set chain_out_registers [get_cells -filter "ref_name =~ SDFH*" $::env(CHAIN_OUT_REGISTERS)]
set launch_cells [get_cells -quiet {chain_out_clock_delay_* chain_out_clock_eco_delay_* chain_out_clock_buffer_*}]
set leads [chain_out_leads]
puts "VT_REPORT chain_out launch before: leads [dict map {corner lead} $leads {format %.1f $lead}] ps,\
 chain_out setup [format %.1f [lindex [chain_out_margins $chain_out_registers] 0]] ps"
# Launch cells slower while a lead exceeds its figure; run again after the clock gate section, which moves the mean
proc delay_launch_to_leads {} {
  set steps {}
  set leads [chain_out_leads]
  while {[lead_excess $leads] > 0} {
    set best ""
    set best_setup -1e9
    foreach cell $::launch_cells {
      set master [neighbour_vt $cell slower]
      if {$master eq ""} {
        continue
      }
      set old [get_property $cell ref_name]
      replace_cell $cell $master
      lassign [chain_out_margins $::chain_out_registers] setup hold
      if {$setup >= $::env(CHAIN_OUT_VT_MARGIN) && $hold >= $::env(VT_HOLD_MARGIN) && $setup > $best_setup} {
        set best [list $cell $master]
        set best_setup $setup
      }
      replace_cell $cell $old
    }
    if {$best eq ""} {
      break
    }
    replace_cell {*}$best
    lappend steps "[get_full_name [lindex $best 0]] [lindex $best 1]"
    set leads [chain_out_leads]
  }
  puts "VT_REPORT chain_out launch after [llength $steps] steps ([join $steps {, }]): leads\
   [dict map {corner lead} $leads {format %.1f $lead}] ps against [dict map {corner lead} $::chain_in_leads {set lead}],\
   chain_out setup [format %.1f [lindex [chain_out_margins $::chain_out_registers] 0]] ps"
}
delay_launch_to_leads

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

# EARLY PORT REGISTERS
# Sign-off holds port registers within 50 ps of the mean at every corner. The clock tree gave delay cells only to
# registers behind data ports, so the first register of a scan chain, timed from its scan input, can stand
# further ahead (on the repaired layout a lane accumulator of the whitening unit, 54.7 ps ahead at SS). The
# clock cells above such a register become slower one threshold voltage at a time, nearest first, while it is
# more than PORT_SKEW_VT_LIMIT ahead, up to three levels. A step is kept only if no port register below the cell
# ends more than that limit behind the mean, and no endpoint falls under VT_SETUP_MARGIN at SS or VT_HOLD_MARGIN
# at FF that was above it.
set skipped_inputs [get_ports {clk ring_clk rst_n ring_rst_n scan_en scan_mode}]
set port_clock_pins {}
foreach port [get_ports -filter "direction == input" *] {
  if {[lsearch -exact $skipped_inputs $port] < 0} {
    lappend port_clock_pins {*}[get_pins -quiet -of_objects [get_fanout -from $port -endpoints_only -only_cells -flat] \
      -filter "lib_pin_name == CLK"]
  }
}
foreach port [get_ports -filter "direction == output" *] {
  if {![string match chain_out_* [get_full_name $port]]} {
    lappend port_clock_pins {*}[get_pins -quiet -of_objects [get_fanin -to $port -startpoints_only -only_cells -flat] \
      -filter "lib_pin_name == CLK"]
  }
}
# Clock gates and the chain_out registers, which time against the clock pin, are not held to the mean
set port_clock_pins [lsort -unique [lmap pin $port_clock_pins {
  set cell [get_cells -of_objects $pin]
  expr {[string match ICG* [get_property $cell ref_name]] || [string match $::env(CHAIN_OUT_REGISTERS) [get_full_name $cell]]
        ? "" : $pin}
}]]
set port_clock_pins [lsearch -all -inline -not -exact $port_clock_pins {}]

# Offsets from the mean at each corner, as sign-off reads them
proc clock_means {} {
  set means {}
  foreach corner $::corners {
    dict set means $corner [mean_clock_arrival clk $corner]
  }
  return $means
}

proc clock_offsets {pin means} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals clk]} {
    return ""
  }
  set offsets {}
  dict for {corner time} [dict get $arrivals clk] {
    lappend offsets [expr {[sta::time_sta_ui $time] - [dict get $means $corner]}]
  }
  return $offsets
}

proc margin_misses {} {
  set misses {}
  foreach {side corner margin} [list max slow $::env(VT_SETUP_MARGIN) min fast $::env(VT_HOLD_MARGIN)] {
    foreach end [find_timing_paths -path_delay $side -corner $corner -slack_max $margin -group_path_count 10000 \
      -endpoint_path_count 1] {
      lappend misses [get_full_name [$end pin]]
    }
  }
  return [lsort -unique $misses]
}

# The port clock pins in the fan-out of a clock cell, through buffers and clock gates
proc port_pins_below {cell} {
  set below {}
  foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat] {
    if {[lsearch -exact $::port_clock_pins $pin] >= 0} {
      lappend below $pin
    }
  }
  return $below
}

set early_steps {}
set means [clock_means]
foreach pin $port_clock_pins {
  set offsets [clock_offsets $pin $means]
  if {$offsets eq "" || [tcl::mathfunc::min {*}$offsets] >= -$::env(PORT_SKEW_VT_LIMIT)} {
    continue
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  set misses [margin_misses]
  set node $pin
  for {set level 0} {$level < 3 && [tcl::mathfunc::min {*}[clock_offsets $pin $means]] < -$::env(PORT_SKEW_VT_LIMIT)} \
      {incr level} {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $node] -filter "direction == output"]]
    if {$driver eq "" || [get_full_name $driver] eq "clkbuf_0_clk"} {
      break
    }
    set below [port_pins_below $driver]
    while {[tcl::mathfunc::min {*}[clock_offsets $pin $means]] < -$::env(PORT_SKEW_VT_LIMIT)} {
      set master [neighbour_vt $driver slower]
      if {$master eq ""} {
        break
      }
      set old [get_property $driver ref_name]
      replace_cell $driver $master
      set means [clock_means]
      set kept 1
      foreach other $below {
        foreach offset [clock_offsets $other $means] {
          if {$offset > $::env(PORT_SKEW_VT_LIMIT)} {
            set kept 0
          }
        }
      }
      if {$kept && [llength [lsort -unique [concat $misses [margin_misses]]]] > [llength $misses]} {
        set kept 0
      }
      if {!$kept} {
        replace_cell $driver $old
        set means [clock_means]
        break
      }
      lappend early_steps "[get_full_name $driver] $master"
    }
    set node [get_pins -of_objects $driver -filter "direction == input && lib_pin_name != SE && lib_pin_name != ENA"]
  }
  puts [format "VT_REPORT early port register %s: offsets %s ps" $name \
    [join [lmap offset [clock_offsets $pin $means] {format %.1f $offset}] " "]]
}
puts "VT_REPORT early port registers: [llength $early_steps] clock cells one threshold voltage slower ([join $early_steps {, }])"

# CLOCK GATE ENABLES
# A clock gate captures its enable against its own clock pin, and the sections above change neither the gate nor
# the clock cells ahead of it. An enable still under VT_SETUP_MARGIN at SS then has no faster data cell left (in
# the layout of 54d8527, cov_ready into the gate of the first covariance SRAM, SLVT from end to end, read -0.4 ps
# here and -0.1 ps in sign-off). The clock cells above the gate then become slower one threshold voltage at a
# time, nearest first, up to three levels, which delays the gate's capture clock. A faster gate would move that
# SRAM, a port register 34.5 ps ahead of the mean at SS, to 49.8 ps ahead. A step is kept only if the enable gains,
# every port register stays within PORT_SKEW_VT_LIMIT of the mean at every corner, and no other endpoint falls
# under VT_SETUP_MARGIN at SS or VT_HOLD_MARGIN at FF that was above it.
proc port_offsets_within {limit} {
  set means [clock_means]
  foreach pin $::port_clock_pins {
    foreach offset [clock_offsets $pin $means] {
      if {abs($offset) > $limit} {
        return 0
      }
    }
  }
  return 1
}
set gate_steps {}
foreach {pin path_pins} [short_paths max slow $::env(VT_SETUP_MARGIN)] {
  set gate [get_cells -of_objects $pin]
  if {![string match ICG* [get_property $gate ref_name]] || [get_property $pin lib_pin_name] ne "ENA"} {
    continue
  }
  set misses [lsearch -all -inline -not -exact [margin_misses] [get_full_name $pin]]
  set node [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  for {set level 0} {$level < 3 && [endpoint_slack $pin slow max] < $::env(VT_SETUP_MARGIN)} {incr level} {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $node] -filter "direction == output"]]
    if {$driver eq "" || [get_full_name $driver] eq "clkbuf_0_clk"} {
      break
    }
    while {[set before [endpoint_slack $pin slow max]] < $::env(VT_SETUP_MARGIN)} {
      set master [neighbour_vt $driver slower]
      if {$master eq ""} {
        break
      }
      set old [get_property $driver ref_name]
      replace_cell $driver $master
      set kept [expr {[endpoint_slack $pin slow max] > $before && [port_offsets_within $::env(PORT_SKEW_VT_LIMIT)]}]
      set now [lsearch -all -inline -not -exact [margin_misses] [get_full_name $pin]]
      if {$kept && [llength [lsort -unique [concat $misses $now]]] > [llength $misses]} {
        set kept 0
      }
      if {!$kept} {
        replace_cell $driver $old
        break
      }
      lappend gate_steps [format "%s %s, enable %.1f to %.1f ps" [get_full_name $driver] $master $before \
        [endpoint_slack $pin slow max]]
    }
    set node [get_pins -of_objects $driver -filter "direction == input"]
  }
}
puts "VT_REPORT clock gate enables: [llength $gate_steps] clock cells one threshold voltage slower ([join $gate_steps {; }])"
delay_launch_to_leads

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
# extracted wires a register under the setup figure at SS gets faster buffers while its hold at FF stays at the
# hold figure, and one under the hold figure gets slower buffers while its setup stays at the setup figure. Each
# step is the one swap, among the hold buffers and the other cells of the path that drive this register alone,
# that gains the most for what it costs on the other side. The window check's figures
# (CHAIN_IN_WINDOW_SETUP and CHAIN_IN_WINDOW_HOLD) come first; a register that cannot reach them is then brought
# to sign-off's side of zero with the floors CHAIN_IN_FLOOR_SETUP and CHAIN_IN_FLOOR_HOLD.
proc chain_in_step {pin buffers direction need keep keep_limit} {
  lassign $need need_corner need_side
  lassign $keep keep_corner keep_side
  set base_need [endpoint_slack $pin $need_corner $need_side]
  set base_keep [endpoint_slack $pin $keep_corner $keep_side]
  set best ""
  set best_score -1e9
  foreach cell $buffers {
    set master [neighbour_vt $cell $direction]
    if {$master eq ""} {
      continue
    }
    set old [get_property $cell ref_name]
    replace_cell $cell $master
    set gain [expr {[endpoint_slack $pin $need_corner $need_side] - $base_need}]
    set kept [endpoint_slack $pin $keep_corner $keep_side]
    replace_cell $cell $old
    if {$kept < $keep_limit || $gain < 0.05} {
      continue
    }
    set score [expr {$gain / max($base_keep - $kept, 0.01)}]
    if {$score > $best_score} {
      set best [list $cell $master]
      set best_score $score
    }
  }
  if {$best eq ""} {
    return 0
  }
  replace_cell {*}$best
  return 1
}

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
  # Other cells of the worst hold path that drive this register alone
  set path [lindex [find_timing_paths -to $pin -path_delay min -corner fast -group_path_count 1] 0]
  foreach path_pin [[$path path] pins] {
    set cell [get_cells -quiet -of_objects $path_pin]
    if {$cell eq "" || [drives_clock $cell] || [lsearch -exact $buffers $cell] >= 0} {
      continue
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] == 1 && [llength [get_pins -of_objects [get_nets -of_objects $outputs] \
          -filter "direction == input"]] == 1} {
      lappend buffers $cell
    }
  }
  foreach {setup_figure hold_figure} [list $::env(CHAIN_IN_WINDOW_SETUP) $::env(CHAIN_IN_WINDOW_HOLD) \
                                           $::env(CHAIN_IN_FLOOR_SETUP) $::env(CHAIN_IN_FLOOR_HOLD)] {
    while {[endpoint_slack $pin slow max] < $setup_figure
           && [chain_in_step $pin $buffers faster {slow max} {fast min} $hold_figure]} {
      incr window_steps
    }
    while {[endpoint_slack $pin fast min] < $hold_figure
           && [chain_in_step $pin $buffers slower {fast min} {slow max} $setup_figure]} {
      incr window_steps
    }
  }
}
puts "VT_REPORT chain_in hold buffers changed by a threshold voltage: $window_steps steps"
report_chain_in swapped
report_stage swapped

write_db $build_dir/5_4_vt_swap.odb
