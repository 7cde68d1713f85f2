set corner $::env(HOP_CORNER)
set skew $::env(HOP_SKEW)
set views_dir $::env(VIEWS_DIR)
set checks [dict get {ss {setup hold} tt hold ff hold} $corner]

# MODELS
# The early library serves the hold analysis and the late one the setup analysis. HOP_LIBERTY may name one
# library that serves both.
if {[info exists ::env(HOP_LIBERTY)]} {
  read_liberty [string map [list CORNER $corner] $::env(HOP_LIBERTY)]
} else {
  read_liberty -min $views_dir/irc_node_${corner}_early.lib
  read_liberty -max $views_dir/irc_node_${corner}_late.lib
}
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
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# DERATES
# The models carry the block's derates, so only the hop wire gets them here. The skew between the clock pins is
# an allowance and is not derated.
set_timing_derate -early 0.95 -net_delay -data
set_timing_derate -late 1.05 -net_delay -data

# HOPS
# The wire of a hop is an assigned net delay, swept up to what the port budgets leave of the period:
# 650 + 650 - 1000 ps on the chain, 500 + 500 - 1000 ps on the broadcast and nothing on the ring (8 + 8 - 20 ns).
# The chain hop is timed at the smallest load that the integration notes allow, 10 fF with node_b's pin, and
# with node_b's pin alone; the other hops with node_b's pin alone.
set hop_budgets {chain 300 bcast 0 ring 0}
set hop_load 10.0
set hop_pairs {}
set hop_nets {}
set pin_loads {}
foreach hop [dict keys $hop_budgets] {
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
    dict set pin_loads [get_full_name $net] [get_property [$load liberty_port] capacitance]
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

# The 10 fF load is the hop wire and node_b's pin together
proc set_wire {hop delay loaded} {
  foreach pair [dict get $::hop_pairs $hop] {
    set_assigned_delay -net -from [lindex $pair 0] -to [lindex $pair 1] $delay
  }
  foreach net [dict get $::hop_nets $hop] {
    set wire [expr {$loaded ? $::hop_load - [dict get $::pin_loads [get_full_name $net]] : 0.0}]
    set_load $wire $net
  }
}

# SWEEP
# node_b late by the skew costs hold and node_a late costs setup; both are timed for each check
set worst {}
set failures 0
foreach check $checks {
  set side [dict get {setup max hold min} $check]
  foreach late_node {node_b node_a} {
    set_skew $late_node $skew
    foreach load {hop pin} {
      foreach fraction {0 0.5 1} {
        set timed {}
        foreach {hop budget} $hop_budgets {
          set wire [expr {$fraction * $budget}]
          set_wire $hop $wire [expr {$hop eq "chain" && $load eq "hop"}]
          if {($fraction == 0 || $budget > 0) && ($load eq "pin" || $hop eq "chain")} {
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
          puts [format "CHAIN_HOP %s %s %s load %s %s late by %g ps, wire %g ps: slack %.1f ps" $corner $check $hop \
            $load $late_node $skew $wire $slack]
          set key [list $check $hop $load]
          if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slack $late_node $wire]
            report_checks -path_delay $side -to [$worst_path pin] -format full_clock -digits 1
          }
        }
      }
    }
  }
}

# WORST SLACK PER HOP
# A miss with the smallest load fails the check; the chain hop with node_b's pin alone is only reported
dict for {key figures} $worst {
  lassign $key check hop load
  lassign $figures slack late_node wire
  if {$load eq "pin" && $hop eq "chain"} {
    set verdict REPORT
  } elseif {$slack >= 0} {
    set verdict PASS
  } else {
    set verdict FAIL
    incr failures
  }
  set load_name [expr {$load eq "hop" ? "[format %g $hop_load]fF" : "pin"}]
  puts [format "CHAIN_HOP %s %s %s %s %s: worst slack %.1f ps with %s late by %g ps and %g ps of wire" $verdict \
    $corner $check $hop $load_name $slack $late_node $skew $wire]
}
if {$failures} {
  puts "CHAIN_HOP FAIL $corner: $failures hop checks miss or are not timed"
  exit 1
}
puts "CHAIN_HOP PASS $corner"
