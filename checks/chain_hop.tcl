set corner $::env(HOP_CORNER)
set skew $::env(HOP_SKEW)
set checks [dict get {ss {setup hold} tt hold ff hold} $corner]

# MODELS
read_liberty $::env(VIEWS_DIR)/irc_node_$corner.lib
read_verilog checks/chain_hop_top.v
link_design chain_hop_top

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
set_clock_groups -asynchronous -group clk -group ring_clk
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# The clocks are propagated, because with ideal clocks OpenSTA takes each model's clock tree path out of its arcs
set_propagated_clock [all_clocks]

# DERATES
# The models hold nominal delays. The derates reach their clock-to-output arcs and the hop wire, while the setup
# and hold arcs of node_b stay nominal. The skew between the clock pins is an allowance and is not derated.
set_timing_derate -early 0.95 -cell_delay -data
set_timing_derate -late 1.05 -cell_delay -data
set_timing_derate -early 0.95 -net_delay -data
set_timing_derate -late 1.05 -net_delay -data

# HOPS
# The wire of a hop is an assigned net delay, swept up to what the port budgets leave of the period:
# 650 + 650 - 1000 ps on the chain, 500 + 500 - 1000 ps on the broadcast and nothing on the ring (8 + 8 - 20 ns).
# Setup loads the hop with the 10 fF of the block's own budget. Hold loads the chain hop with the 10 fF that
# the integration notes require as its smallest load, and the other hops with node_b's pin alone.
set hops {chain 300 bcast 0 ring 0}
set hop_pairs {}
set hop_nets {}
foreach hop [dict keys $hops] {
  set nets [get_nets "${hop}_data* ${hop}_valid"]
  dict set hop_nets $hop $nets
  foreach net $nets {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set load [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $driver] != 1 || [llength $load] != 1} {
      puts "CHAIN_HOP FAIL $corner: net [get_full_name $net] does not join one output of node_a to one input of node_b"
      exit 1
    }
    dict lappend hop_pairs $hop [list $driver $load]
  }
}

# The skew is the delay of the late node's clock wires
proc set_skew {late_node skew} {
  foreach node {node_a node_b} {
    set delay [expr {$node eq $late_node ? $skew : 0}]
    foreach clock {clk ring_clk} {
      set_assigned_delay -net -from [get_ports $clock] -to [get_pins $node/$clock] $delay
    }
  }
}

proc set_wire {hop delay load} {
  foreach pair [dict get $::hop_pairs $hop] {
    set_assigned_delay -net -from [lindex $pair 0] -to [lindex $pair 1] $delay
  }
  set_load $load [dict get $::hop_nets $hop]
}

# SWEEP
# node_b late by the skew costs hold and node_a late costs setup, and both are timed for each check
set worst {}
set failures 0
foreach check $checks {
  set side [dict get {setup max hold min} $check]
  foreach late_node {node_b node_a} {
    set_skew $late_node $skew
    foreach fraction {0 0.5 1} {
      set timed {}
      foreach {hop budget} $hops {
        set wire [expr {$fraction * $budget}]
        set_wire $hop $wire [expr {$check eq "setup" || $hop eq "chain" ? 10 : 0}]
        if {$fraction == 0 || $budget > 0} {
          lappend timed $hop $wire
        }
      }
      foreach {hop wire} $timed {
        set endpoints [get_pins "node_b/${hop}_in_*"]
        set paths [find_timing_paths -to $endpoints -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
        if {[llength $paths] != [llength $endpoints]} {
          puts "CHAIN_HOP FAIL $corner $check $hop: [llength $paths] of [llength $endpoints] inputs of node_b are timed"
          incr failures
          continue
        }
        set slack {}
        foreach path $paths {
          set path_slack [expr {[$path slack] * 1e12}]
          if {$slack eq "" || $path_slack < $slack} {
            set slack $path_slack
            set worst_path $path
          }
        }
        puts [format "CHAIN_HOP %s %s %s %s late by %g ps, wire %g ps: slack %.1f ps" $corner $check $hop $late_node \
          $skew $wire $slack]
        set key [list $check $hop]
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $slack $late_node $wire]
          report_checks -path_delay $side -to [$worst_path pin] -format full_clock -digits 1
        }
      }
    }
  }
}

# WORST SLACK PER HOP
dict for {key figures} $worst {
  lassign $key check hop
  lassign $figures slack late_node wire
  set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
  if {$slack < 0} {
    incr failures
  }
  puts [format "CHAIN_HOP %s %s %s %s: worst slack %.1f ps with %s late by %g ps and %g ps of wire" $verdict $corner \
    $check $hop $slack $late_node $skew $wire]
}
if {$failures} {
  puts "CHAIN_HOP FAIL $corner: $failures hop checks miss or are not timed"
  exit 1
}
puts "CHAIN_HOP PASS $corner"
