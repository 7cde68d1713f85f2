source flow/common.tcl
load_design $build_dir/4_place.odb

# CLOCK TREE
# Clock wires are estimated on M5 (19 ohm/um) instead of the platform's 51 ohm/um average, so the tree
# builder does not over-buffer. The tree builder takes the clock gates as macro sinks. Their own subtrees
# are left out of the top tree's balance, since balancing against them added chains of up to 15 delay
# buffers ahead of every ungated register.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_DIAMETER) \
  -no_insertion_delay \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# ROOT BUFFER AT THE CLOCK PIN
# The port then drives the root buffer's input alone, and the trunk starts from the strong root buffer. Both
# the mean insertion and the chain_out launch follow it, so it sits in the first row inside the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_net [[$block findBTerm clk] getNet]
set root_loads [$port_net getITerms]
if {[llength $root_loads] != 1} {
  error "clk drives [llength $root_loads] cells after the tree is built, expected the root buffer alone"
}
set root_buffer [[lindex $root_loads 0] getInst]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_width [[$root_buffer getMaster] getWidth]
set root_x [expr {[$core xMax] - $root_width - 2 * $dbu}]
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
$root_buffer setLocation $root_x $root_y
$root_buffer setPlacementStatus PLACED
set root_net [[$root_buffer findITerm Y] getNet]

# CHAIN OUTPUT BRANCH
# The chain_out registers time against the clock pin, so they leave the balanced tree for short branches fed
# straight from the root buffer. Two buffers, each under half of the registers sorted by height, keep the
# clock slew at the far registers under the limit.
set branch_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set chain_registers {}
foreach register [get_cells -filter "ref_name =~ SDFH*" $::env(CHAIN_OUT_REGISTERS)] {
  set inst [sta::sta_to_db_inst $register]
  lappend chain_registers [list $inst [lindex [$inst getLocation] 1]]
}
set chain_registers [lsort -real -index 1 $chain_registers]
set count [llength $chain_registers]
set half [expr {($count + 1) / 2}]
set leaf_nets {}
set branch_buffers {}
foreach branch {0 1} {
  set group [lrange $chain_registers [expr {$branch * $half}] [expr {$branch * $half + $half - 1}]]
  set branch_buffer [odb::dbInst_create $block $branch_master chain_out_clock_buffer_$branch]
  set branch_net [odb::dbNet_create $block chain_out_clock_$branch]
  $branch_net setSigType CLOCK
  [$branch_buffer findITerm A] connect $root_net
  [$branch_buffer findITerm Y] connect $branch_net
  lappend branch_buffers $branch_buffer
  set x 0
  set y 0
  foreach entry $group {
    set inst [lindex $entry 0]
    set term [$inst findITerm CLK]
    lappend leaf_nets [$term getNet]
    $term disconnect
    $term connect $branch_net
    set location [$inst getLocation]
    set x [expr {$x + [lindex $location 0]}]
    set y [expr {$y + [lindex $location 1]}]
  }
  $branch_buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
  $branch_buffer setPlacementStatus PLACED
}

# Tree buffers left with no load are removed, back toward the root
set removed 0
set leaf_nets [lsort -unique $leaf_nets]
while {[llength $leaf_nets]} {
  set net [lindex $leaf_nets 0]
  set leaf_nets [lrange $leaf_nets 1 end]
  set terms [$net getITerms]
  if {[llength $terms] != 1 || [llength [$net getBTerms]]} {
    continue
  }
  set driver [[lindex $terms 0] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  if {[lsearch -exact $leaf_nets $input] < 0} {
    lappend leaf_nets $input
  }
  incr removed
}
puts "CTS_REPORT chain_out branches: $count registers on two buffers, $removed idle tree buffers removed"

# TIMING REPAIR
# Port budgets follow the built tree, so the constraints are read again with the tree's mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# PORT REGISTER CLOCK DELAY
# The tree leaves ungated registers ahead of the mean, which the gated ones set. Port registers more than
# PORT_SKEW_TARGET ahead of it at any corner get delay buffers on their own clock pins; a deeper tree would
# raise the mean insertion, which the chain_in window pays for. Port registers as far behind it, deep in a gated
# subtree, move up to the input of their tree buffer.
set skipped_inputs [get_ports {clk ring_clk rst_n ring_rst_n scan_en scan_mode scan_in*}]
set inputs {}
foreach port [get_ports -filter "direction == input" *] {
  if {[lsearch -exact $skipped_inputs $port] < 0} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [get_ports -filter "direction == output" *] {
  if {![string match scan_out* [get_full_name $port]] && ![string match chain_out_* [get_full_name $port]]} {
    lappend outputs $port
  }
}
# Registers reached from an input port or reaching an output port, each once, with its clock pin
set clock_registers {}
foreach register [all_registers -clock clk -cells] {
  dict set clock_registers [get_full_name $register] 1
}
set port_registers {}
foreach register [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
  set name [get_full_name $register]
  if {![dict exists $clock_registers $name] || [string match $::env(CHAIN_OUT_REGISTERS) $name]} {
    continue
  }
  foreach pin [get_pins -of_objects $register] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      dict set port_registers $name [list [sta::sta_to_db_inst $register] $pin]
    }
  }
}
set early_count 0
set late_count 0
foreach round {1 2 3 4} {
  estimate_parasitics -placement
  set means {}
  foreach corner $corners {
    dict set means $corner [mean_clock_arrival clk $corner]
  }
  set early {}
  set late {}
  set worst_early 0.0
  set worst_late 0.0
  dict for {name entry} $port_registers {
    lassign $entry inst pin
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals clk]} {
      continue
    }
    set earliest 0.0
    set latest 0.0
    dict for {corner time} [dict get $arrivals clk] {
      set offset [expr {[sta::time_sta_ui $time] - [dict get $means $corner]}]
      set earliest [expr {min($earliest, $offset)}]
      set latest [expr {max($latest, $offset)}]
    }
    set worst_early [expr {min($worst_early, $earliest)}]
    set worst_late [expr {max($worst_late, $latest)}]
    if {$earliest < -$::env(PORT_SKEW_TARGET)} {
      lappend early $inst
    } elseif {$latest > $::env(PORT_SKEW_TARGET)} {
      lappend late $inst
    }
  }
  puts [format "CTS_REPORT round %d: %d port registers, %d ahead of the mean by more than %s ps, the earliest by %.1f ps; %d behind it, the latest by %.1f ps" \
    $round [dict size $port_registers] [llength $early] $::env(PORT_SKEW_TARGET) [expr {-$worst_early}] \
    [llength $late] $worst_late]

  # A late register moves up one buffer of its subtree, never past its clock gate
  set raised 0
  foreach inst $late {
    set term [$inst findITerm CLK]
    set driver ""
    foreach load [[$term getNet] getITerms] {
      if {[$load isOutputSignal]} {
        set driver [$load getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set upstream [[$driver findITerm A] getNet]
    $term disconnect
    $term connect $upstream
    incr raised
  }
  incr late_count $raised
  if {![llength $early] && !$raised} {
    break
  }
  foreach inst $early {
    set term [$inst findITerm CLK]
    set feed [$term getNet]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CLOCK_DELAY_CELLS) 0]] port_clock_delay_$early_count]
    set delay_net [odb::dbNet_create $block port_clock_delayed_$early_count]
    $delay_net setSigType CLOCK
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $delay_net
    $term disconnect
    $term connect $delay_net
    $delay setLocation {*}[$inst getLocation]
    $delay setPlacementStatus PLACED
    incr early_count
  }
}
puts "CTS_REPORT port register clock delay buffers: $early_count, late registers moved up a buffer: $late_count"
detailed_placement
estimate_parasitics -placement
report_stage tree
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# CHAIN OUTPUT LAUNCH DELAY
# After the setup repair, which resizes the chain_out registers; the route stage adds more on the global routes
puts [format "CTS_REPORT chain_out setup slack %.1f ps before the launch delay" [chain_out_setup_slack]]
set delays [delay_chain_out_launch chain_out_clock_delay $::env(CHAIN_OUT_SETUP_MARGIN) 0 12]
puts [format "CTS_REPORT chain_out launch delayed by %d buffers (%s), setup slack %.1f ps (margin %s ps)" \
  [llength $delays] [join $delays " "] [chain_out_setup_slack] $::env(CHAIN_OUT_SETUP_MARGIN)]
report_checks -to [get_ports chain_out_*] -path_delay max -format full_clock_expanded -digits 1

# Hold gets a small margin here, since it is repaired again on the global routes
repair_hold_before_route $::env(CTS_HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage cts
report_clock_skew
report_clock_latency -clock clk > $build_dir/5_cts_latency.rpt

# CHAIN INPUT LEADS
# The leads that the built tree gives on placement estimates, at the smallest hop load of 10 fF that the integration
# notes require; checks/chain_in_window.tcl judges them on the routed wires
set_load 10 [get_ports chain_out_*]
foreach corner $corners {
  set path [lindex [find_timing_paths -to [get_ports chain_out_*] -path_delay min -corner $corner -group_path_count 1] 0]
  set earliest [sta::time_sta_ui [$path data_arrival_time]]
  set mean [mean_clock_arrival clk $corner]
  puts [format "CTS_REPORT chain_in lead at %s: mean %.1f ps, earliest chain_out %.1f ps, lead %.1f ps with 25 ps of skew" \
    $corner $mean $earliest [expr {$mean - $earliest + 25}]]
}
set_load 10 [get_ports chain_out_*]

report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 -group_path_count 3 \
  > $build_dir/5_cts_setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 -group_path_count 3 > $build_dir/5_cts_hold.rpt
write_db $build_dir/5_cts.odb
