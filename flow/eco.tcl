source flow/common.tcl
load_design $build_dir/5_route.odb 1
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# ROUTED PARASITICS
# Extracted in a session of its own (flow/extract.tcl): the extractor reorders the detailed wires that it reads,
# and the router then took every net of the reordered database for new (912,723 violations after 30% of its
# first pass).
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_2_routed.spef
}
# Read again, so that the input delays' reference register is the one nearest the mean on the extracted wires
read_constraints
report_stage routed

# The chain_in window's two ends: setup at the slow corner and hold at the fast one. The flow's sessions take
# the largest lead of the constraints for both corners, so the slow corner's hold here is harsher than sign-off's.
proc report_chain_in {stage} {
  set figures {}
  foreach {corner side} {slow max fast min slow min} {
    set path [lindex [find_timing_paths -from [get_ports chain_in_*] -path_delay $side -corner $corner \
      -group_path_count 1] 0]
    lappend figures [format "%s %s %.1f" $corner [dict get {max setup min hold} $side] \
      [sta::time_sta_ui [$path slack]]]
  }
  puts "ECO_REPORT chain_in $stage: [join $figures {, }] ps"
}
report_chain_in routed

# REPAIR
# Every cell's master and place is kept, so that new, resized and moved cells can be found afterwards
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# A full global route here would drop every detailed wire, so the router starts from the saved guides
global_route -start_incremental

# CHAIN CLOCK PINS
# On the extracted wires, chain_out launches later while its setup slack stays above CHAIN_OUT_ROUTED_MARGIN,
# and each chain_in capture register gives back clock delay while it stays within CHAIN_IN_SKEW_LIMIT of the
# mean at every corner. Both widen the chain_in window of a hop, whose hold at FF and setup at SS bind together.
set touched_nets {}
proc chain_out_slack {} {
  set path [lindex [find_timing_paths -to [get_ports chain_out_*] -path_delay max -group_path_count 1] 0]
  return [sta::time_sta_ui [$path slack]]
}
proc reconnect {term net} {
  lappend ::touched_nets [$term getNet] $net
  $term disconnect
  $term connect $net
}
proc forget {net} {
  set ::touched_nets [lsearch -all -inline -not -exact $::touched_nets $net]
}
set branch_buffers [list [$block findInst chain_out_clock_buffer_0] [$block findInst chain_out_clock_buffer_1]]
set launch_delays {}
set placed 1
while {$placed && [llength $launch_delays] < 4} {
  set placed 0
  set slack [chain_out_slack]
  set feed [[[lindex $branch_buffers 0] findITerm A] getNet]
  set feed_driver [[lindex [lsearch -all -inline -not [lmap term [$feed getITerms] {
    expr {[$term isOutputSignal] ? $term : ""}}] {}] 0] getInst]
  foreach master_name $::env(CHAIN_OUT_DELAY_CELLS) {
    set name chain_out_clock_eco_delay_[llength $launch_delays]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set delay_net [odb::dbNet_create $block ${name}_out]
    $delay_net setSigType CLOCK
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $delay_net
    foreach branch_buffer $branch_buffers {
      reconnect [$branch_buffer findITerm A] $delay_net
    }
    $delay setLocation {*}[$feed_driver getLocation]
    $delay setPlacementStatus PLACED
    if {[chain_out_slack] >= $::env(CHAIN_OUT_ROUTED_MARGIN)} {
      lappend launch_delays $master_name
      set placed 1
      break
    }
    foreach branch_buffer $branch_buffers {
      reconnect [$branch_buffer findITerm A] $feed
    }
    odb::dbInst_destroy $delay
    forget $delay_net
    odb::dbNet_destroy $delay_net
  }
}
puts [format "ECO_REPORT chain_out launch delayed by %d more buffers (%s), setup slack %.1f ps" \
  [llength $launch_delays] [join $launch_delays " "] [chain_out_slack]]

proc clock_offset {pin means} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set worst 1e9
  dict for {corner time} [dict get $arrivals clk] {
    set worst [expr {min($worst, [sta::time_sta_ui $time] - [dict get $means $corner])}]
  }
  return $worst
}
set means {}
foreach corner $corners {
  dict set means $corner [mean_clock_arrival clk $corner]
}
set returned 0
foreach register [get_fanout -from [get_ports chain_in_*] -endpoints_only -only_cells -flat] {
  set inst [sta::sta_to_db_inst $register]
  set clock_term [$inst findITerm CLK]
  if {$clock_term eq "NULL"} {
    continue
  }
  set pin [lindex [lsearch -all -inline -not [lmap pin [get_pins -of_objects $register] {
    expr {[get_property $pin lib_pin_name] eq "CLK" ? $pin : ""}}] {}] 0]
  while 1 {
    set net [$clock_term getNet]
    set delay ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [string match port_clock_delay_* [[$term getInst] getName]]} {
        set delay [$term getInst]
      }
    }
    if {$delay eq "" || [llength [$net getITerms]] != 2} {
      break
    }
    set upstream [[$delay findITerm A] getNet]
    reconnect $clock_term $upstream
    if {[clock_offset $pin $means] < -$::env(CHAIN_IN_SKEW_LIMIT)} {
      reconnect $clock_term $net
      break
    }
    [$delay findITerm A] disconnect
    odb::dbInst_destroy $delay
    forget $net
    odb::dbNet_destroy $net
    incr returned
  }
}
puts "ECO_REPORT chain_in capture registers: $returned clock delay buffers removed"

# LATE PORT REGISTERS
# The detailed clock wires can leave port registers deep in a gated subtree later than the global routes did.
# Each one more than PORT_SKEW_TARGET behind the mean at a corner moves up the tree, one buffer at a time, until
# the input of the buffer above reaches the target, or the next driver is a clock gate. The arrivals are all
# read before any move, since a net that gains a pin loses its extracted parasitics. The scan chains' first and
# last flops count too, since sign-off times them against the scan ports: the third pass's four late port
# registers were chain ends in the sample buffer's gated subtree. On the fifth pass one move up left a lane
# register of the contribution buffer 51 ps behind the mean at SS.
set skipped_inputs [get_ports {clk ring_clk rst_n ring_rst_n scan_en scan_mode}]
set port_pins {}
foreach port [get_ports -filter "direction == input" *] {
  if {[lsearch -exact $skipped_inputs $port] < 0} {
    lappend port_pins {*}[get_fanout -from $port -endpoints_only -only_cells -flat]
  }
}
foreach port [get_ports -filter "direction == output" *] {
  if {![string match chain_out_* [get_full_name $port]]} {
    lappend port_pins {*}[get_fanin -to $port -startpoints_only -only_cells -flat]
  }
}
proc latest_offset {pin means} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals clk]} {
    return ""
  }
  set latest -1e9
  dict for {corner time} [dict get $arrivals clk] {
    set latest [expr {max($latest, [sta::time_sta_ui $time] - [dict get $means $corner])}]
  }
  return $latest
}
set moves {}
set raised {}
foreach register [lsort -unique $port_pins] {
  set term [[sta::sta_to_db_inst $register] findITerm CLK]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    continue
  }
  set pin [get_pins -of_objects $register -filter "lib_pin_name == CLK"]
  set latest [latest_offset $pin $means]
  if {$latest eq "" || $latest <= $::env(PORT_SKEW_TARGET)} {
    continue
  }
  set late $latest
  set target ""
  set level 0
  while {$late > $::env(PORT_SKEW_TARGET)} {
    set driver_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set driver [get_cells -of_objects $driver_pin]
    if {![string match clkbuf_* [get_full_name $driver]] || ![string match BUF* [get_property $driver ref_name]]} {
      break
    }
    set pin [get_pins -of_objects $driver -filter "lib_pin_name == A"]
    set late [latest_offset $pin $means]
    set target [[sta::sta_to_db_pin $pin] getNet]
    incr level
  }
  if {$target ne ""} {
    lappend moves [list $term $target]
    lappend raised [format "%s %.1f %d" [[$term getInst] getName] $latest $level]
  }
}
foreach move $moves {
  reconnect {*}$move
}
puts "ECO_REPORT port registers moved up the tree (name, ps behind the mean, levels): [llength $raised] ($raised)"

# CLOCK PIN SLEW
# A register far from the rest of its leaf net sees the wire's slope: on the fifth pass two tag registers of the
# projection unit, 60 um from their leaf buffer, read 68 ps at TT against sign-off's 60. Such registers get a
# buffer of their own half way along, which halves the wire that each side drives. Clock gates are left out:
# their pins are not register clock pins, and their slope comes from the load rather than the wire.
set slew_master [[ord::get_db] findMaster $::env(CLOCK_SLEW_BUFFER)]
set far_sinks [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  if {[get_property $pin slew_max] > $::env(CLOCK_SLEW_TARGET)} {
    set term [sta::sta_to_db_pin $pin]
    dict lappend far_sinks [[$term getNet] getName] $term
  }
}
set slew_buffers {}
dict for {net_name terms} $far_sinks {
  set net [$block findNet $net_name]
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set x 0
  set y 0
  foreach term $terms {
    lassign [[$term getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  lassign [$driver getLocation] driver_x driver_y
  set name clock_slew_buffer_[llength $slew_buffers]
  set buffer [odb::dbInst_create $block $slew_master $name]
  set buffer_net [odb::dbNet_create $block ${name}_out]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  foreach term $terms {
    reconnect $term $buffer_net
  }
  $buffer setLocation [expr {($driver_x + $x / [llength $terms]) / 2}] [expr {($driver_y + $y / [llength $terms]) / 2}]
  $buffer setPlacementStatus PLACED
  lappend slew_buffers "$net_name [llength $terms]"
}
puts "ECO_REPORT clock pins over $::env(CLOCK_SLEW_TARGET) ps of slew given a buffer: [llength $slew_buffers] nets ($slew_buffers)"

# CHAIN_IN PATHS ON SLVT
# The chain_in window binds the hold at FF and the setup at SS of the same paths. An SLVT buffer's FF delay is a
# larger share of its SS delay than an RVT or LVT buffer's (BUFx2 at the lightest load, rise, in the kit's
# Liberty: SS 16.1 ps and FF 9.9 ps, against 24.4 and 12.8 for RVT and 19.1 and 11.0 for LVT), so each
# picosecond of hold bought at FF costs less setup at SS; and the SLVT scan flop's setup at SS is about 4 ps
# shorter than the LVT one's for about the same hold at FF. Every cell on the chain_in paths, the capture
# registers included, becomes SLVT, which keeps its wires (same shapes), and the hold repair below adds SLVT
# buffers alone.
set chain_in_swaps 0
foreach cell [get_fanout -from [get_ports chain_in_*] -only_cells -flat] {
  if {[regexp {^(.+_ASAP7_75t_)[RL]$} [get_property $cell ref_name] -> stem]
      && [llength [get_lib_cells -quiet */${stem}SL]]} {
    if {![replace_cell $cell ${stem}SL]} {
      error "ECO: [get_full_name $cell] could not become ${stem}SL"
    }
    incr chain_in_swaps
  }
}
puts "ECO_REPORT chain_in path cells swapped to SLVT: $chain_in_swaps"
report_chain_in swapped

# CHAIN_IN HOLD
# Each capture register's data pin gets SLVT buffers in front of it, one at a time, while its hold at the fast
# corner is under CHAIN_IN_HOLD_TARGET, and only while its setup at the slow corner stays at or above
# CHAIN_IN_SETUP_FLOOR. A buffer gives about 10 ps of hold at FF, more than the window leaves to spare, so a
# register that stops short of the target then has its buffers made slower one at a time (SLVT to LVT, then to
# RVT: about 1 and 2 ps more at FF for 3 and 5 ps at SS), under the same floor. A register still under
# CHAIN_IN_HOLD_FLOOR takes further steps down to CHAIN_IN_SETUP_LIMIT, since sign-off's hold has no margin to
# give and the window check's setup margin is the project's own. In a trial on placement estimates of a
# global-route database, the resizer's hold repair stopped after 195 buffers with these pins' hold still 57.0 ps
# short at FF and 45.8 ps of setup left at SS; the cause inside the resizer was not traced.
proc endpoint_slack {pin corner side} {
  set path [lindex [find_timing_paths -to $pin -path_delay $side -corner $corner -group_path_count 1] 0]
  if {$path eq ""} {
    error "ECO: no timed path to [get_full_name $pin] at $corner"
  }
  return [sta::time_sta_ui [$path slack]]
}
set hold_buffer_master [[ord::get_db] findMaster $::env(CHAIN_IN_HOLD_BUFFER)]
set chain_in_buffers 0
set chain_in_slower 0

# One buffer more in front of the pin; kept only if setup stays at or above the floor
proc add_hold_buffer {pin floor} {
  set term [sta::sta_to_db_pin $pin]
  set net [$term getNet]
  set name chain_in_hold_$::chain_in_buffers
  set buffer [odb::dbInst_create $::block $::hold_buffer_master $name]
  set buffer_net [odb::dbNet_create $::block ${name}_out]
  [$buffer findITerm A] connect $net
  $term disconnect
  $term connect $buffer_net
  [$buffer findITerm Y] connect $buffer_net
  $buffer setLocation {*}[[$term getInst] getLocation]
  $buffer setPlacementStatus PLACED
  if {[endpoint_slack $pin slow max] < $floor} {
    $term disconnect
    $term connect $net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
    return ""
  }
  lappend ::touched_nets $net
  incr ::chain_in_buffers
  return $name
}

# One of the pin's buffers a threshold voltage slower; kept only if setup stays at or above the floor
proc slow_hold_buffer {pin buffers floor} {
  foreach from {SL L} to {L R} {
    foreach name $buffers {
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      if {![regsub "_$from\$" $master "_$to" slower]} {
        continue
      }
      replace_cell $cell $slower
      if {[endpoint_slack $pin slow max] < $floor} {
        replace_cell $cell $master
        return 0
      }
      incr ::chain_in_slower
      return 1
    }
  }
  return 0
}

foreach pin [get_fanout -from [get_ports chain_in_*] -endpoints_only -flat] {
  set buffers {}
  while {[endpoint_slack $pin fast min] < $::env(CHAIN_IN_HOLD_TARGET)} {
    set name [add_hold_buffer $pin $::env(CHAIN_IN_SETUP_FLOOR)]
    if {$name eq ""} {
      break
    }
    lappend buffers $name
  }
  while {[endpoint_slack $pin fast min] < $::env(CHAIN_IN_HOLD_TARGET)
         && [slow_hold_buffer $pin $buffers $::env(CHAIN_IN_SETUP_FLOOR)]} {
  }
  while {[endpoint_slack $pin fast min] < $::env(CHAIN_IN_HOLD_FLOOR)} {
    if {[slow_hold_buffer $pin $buffers $::env(CHAIN_IN_SETUP_LIMIT)]} {
      continue
    }
    set name [add_hold_buffer $pin $::env(CHAIN_IN_SETUP_LIMIT)]
    if {$name eq ""} {
      break
    }
    lappend buffers $name
  }
}
puts "ECO_REPORT chain_in hold buffers made slower by a threshold voltage: $chain_in_slower"
puts "ECO_REPORT chain_in hold buffers: $chain_in_buffers"
report_chain_in buffered

# Setup is repaired by swapping cells of the same footprint (other threshold voltages) alone, so no cell moves:
# rebuffering and pin swaps on the routed database crashed the resizer or left nets that the router could not
# rebuild (RSZ-0074) in the second pass. The margin is kept for the detailed route that follows. The hold repair
# adds SLVT buffers alone. With the RVT and LVT buffers barred from the setup repair too, it swapped no threshold
# voltage and stopped at -5.1 ps on this block's fifth pass; without, it reached +2.9 ps.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -match_cell_footprint

# SETUP MARGIN ON LVT
# The detailed route that follows moves single paths by more than the repair's margin: on the fifth pass the
# select fan-out of the contribution buffer (ten RVT BUFx16f in series) read +8.6 ps before the ECO and -7.7 ps
# after it, with every wire routed again. Every RVT cell on the worst path to an endpoint under
# ECO_LVT_SWAP_MARGIN at the slow corner becomes LVT, which has the same shapes, until none is left. A path
# starts at the clock source, so cells that drive a clock net are skipped: a faster clock delay cell would launch
# chain_out earlier, or move a port register toward the edge of its window. The chain_in hold buffers keep the
# threshold voltage chosen for them above.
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
set lvt_swaps 0
set lvt_endpoints 0
for {set round 0} {$round < 4} {incr round} {
  set swapped_now 0
  set ends [find_timing_paths -path_delay max -corner slow -slack_max $::env(ECO_LVT_SWAP_MARGIN) \
    -group_path_count 10000 -endpoint_path_count 1]
  if {$round == 0} {
    set lvt_endpoints [llength $ends]
  }
  foreach end $ends {
    foreach path_pin [[$end path] pins] {
      set cell [get_cells -of_objects $path_pin]
      if {[drives_clock $cell] || [string match chain_in_hold_* [get_full_name $cell]]} {
        continue
      }
      if {[regexp {^(.+_ASAP7_75t_)R$} [get_property $cell ref_name] -> stem]} {
        if {![replace_cell $cell ${stem}L]} {
          error "ECO: [get_full_name $cell] could not become ${stem}L"
        }
        incr swapped_now
      }
    }
  }
  incr lvt_swaps $swapped_now
  if {!$swapped_now} {
    break
  }
}
puts "ECO_REPORT setup paths under $::env(ECO_LVT_SWAP_MARGIN) ps at the slow corner: $lvt_endpoints endpoints,\
 $lvt_swaps cells swapped from RVT to LVT, [llength [find_timing_paths -path_delay max -corner slow \
 -slack_max $::env(ECO_LVT_SWAP_MARGIN) -group_path_count 10000 -endpoint_path_count 1]] endpoints left under it"

# HOLD REPAIR
# The chain_in paths are kept out of it, up to their capture registers: their buffers above hold each one's setup
# at SS at CHAIN_IN_SETUP_FLOOR, which the resizer's repair would spend.
set capture_registers [get_fanout -from [get_ports chain_in_*] -endpoints_only -only_cells -flat]
set protected {}
foreach cell [get_fanout -from [get_ports chain_in_*] -only_cells -flat] {
  if {[lsearch -exact $capture_registers $cell] >= 0} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL"} {
    continue
  }
  lappend protected $inst
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend protected [$term getNet]
    }
  }
}
foreach port [$block getBTerms] {
  if {[string match chain_in_* [$port getName]]} {
    lappend protected [$port getNet]
  }
}
foreach object $protected {
  $object setDoNotTouch 1
}
set other_buffers [get_lib_cells {*/BUFx*_ASAP7_75t_R */BUFx*_ASAP7_75t_L}]
set_dont_use $other_buffers
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
unset_dont_use $other_buffers
foreach object $protected {
  $object setDoNotTouch 0
}
report_chain_in repaired
report_stage repaired

# A cell swapped for another threshold voltage has the same pins and the same obstructions on the routing and
# cut layers (only the implant layers differ)
proc master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getType] ni {ROUTING CUT}} {
      continue
    }
    lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

# Only new and resized cells may move; every other cell keeps its place, a threshold-voltage swap included (on
# the fifth pass the legaliser moved 322 of 398 swapped cells while they were left free)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
    continue
  }
  set old_master [lindex [dict get $before $name] 0]
  if {$old_master eq [[$inst getMaster] getName]
      || [master_shapes [[ord::get_db] findMaster $old_master]] eq [master_shapes [$inst getMaster]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# WIRES TO REROUTE
# Each net on a new, resized or moved cell loses its detailed wire, so that the router routes it afresh
proc destroy_wires {insts} {
  set count 0
  foreach inst $insts {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr count
      }
    }
  }
  return $count
}

set changed {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] eq [lrange $now 1 2]
      && [master_shapes [[ord::get_db] findMaster [lindex [dict get $before $name] 0]]]
         eq [master_shapes [$inst getMaster]]} {
    incr swapped
    continue
  }
  lappend changed $inst
}
puts "ECO_REPORT cells swapped in place with the same pin shapes: $swapped"
set rerouted [destroy_wires $changed]
foreach net [lsort -unique $touched_nets] {
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO_REPORT cells changed: [llength $changed], nets to route again: $rerouted"
if {$rerouted} {
  # The whole design is routed again from its guides, every detailed wire destroyed, as in the first detailed
  # route. With the touched nets' wires alone destroyed, the fifth pass's ECO route stopped three times in its
  # third iteration on flop pins without access point (DRT-1231) whose cells and neighbours the ECO had not
  # changed; a scratch run of the same stage with every wire destroyed passed that iteration (2,114 violations
  # after it).
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[set wire [$net getWire]] ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO_REPORT detailed wires destroyed on $destroyed nets, to route the whole design from its guides"
}
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/5_3_eco_congestion.rpt
if {!$rerouted} {
  write_db $build_dir/5_3_eco.odb
  exit
}

# DETAILED ROUTE
# The router can stop on a pin without an access point (DRT-1231) on a net that was not touched. That cell's
# nets lose their wires too, and the router runs again. The pin is named in the router's output, not in the
# error, so the output is kept with tee (log_begin left its file empty on the fifth pass, whose first ECO route
# stopped on two scan pins in the covariance unit) and written to a file of each attempt.
set attempt 1
while 1 {
  set route_log $build_dir/5_3_eco_route_$attempt.log
  set text ""
  set failed [catch {tee -variable text [list detailed_route -output_drc $build_dir/5_3_eco_drc.rpt \
    -droute_end_iter 64 -verbose 1]} message]
  set file [open $route_log w]
  puts -nonewline $file $text
  close $file
  if {!$failed} {
    break
  }
  if {$attempt >= 3 || ![string match *DRT-1231* "$message $text"]} {
    error "ECO detailed route failed: $message"
  }
  set stuck {}
  foreach {match pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    foreach name [list $inst_name [string map {\\ {}} $inst_name]] {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        lappend stuck $inst
        break
      }
    }
  }
  if {![llength $stuck]} {
    error "ECO detailed route: no cell found for the pins without access point in $route_log"
  }
  puts "ECO_REPORT [llength $stuck] cells with a pin without access point, [destroy_wires $stuck] more nets to route again"
  incr attempt
}

write_db $build_dir/5_3_eco.odb
