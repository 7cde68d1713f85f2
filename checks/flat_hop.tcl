set corner $::env(HOP_CORNER)
set skew $::env(HOP_SKEW)
set views_dir $::env(VIEWS_DIR)
set checks [dict get {ss {setup hold} tt hold ff hold} $corner]
set failures 0
# The chain hop with node_b's pin alone and no wire may miss hold at FF by no more than the floor that the
# integration notes state for it (Chain hop)
set pin_hold_floor -0.3
if {[info exists ::env(HOP_PIN_HOLD_FLOOR)]} {
  set pin_hold_floor $::env(HOP_PIN_HOLD_FLOOR)
}

# CELLS OF THE CORNER
set corner_libs [dict get [list ss $::env(SLOW_LIBS) tt $::env(TYPICAL_LIBS) ff $::env(FAST_LIBS)] $corner]
foreach lib [concat $corner_libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# TWO NODES OF THE FINAL NETLIST
# Each copy gets the extracted wires of the hand-off views
read_verilog $views_dir/irc_node.v
read_verilog checks/flat_hop_top.v
link_design flat_hop_top
set spef_file $views_dir/irc_node_$corner.spef
foreach node {node_a node_b} {
  read_spef -path $node $spef_file
}

# On a net that joins the two nodes OpenSTA takes the wires of neither SPEF, so the extracted capacitance of the
# ports' own nets is added to the hop as a load
set spef [open $spef_file]
set spef_text [read $spef]
close $spef
set net_caps {}
foreach {match index total} [regexp -all -inline -line {^\*D_NET \*(\d+) (\S+)$} $spef_text] {
  dict set net_caps $index $total
}
set port_caps {}
set port_pattern {^\*(\d+) ((?:chain|bcast|ring)_(?:in|out)_(?:data\[\d+\]|valid))$}
foreach {match index name} [regexp -all -inline -line $port_pattern $spef_text] {
  if {![dict exists $net_caps $index]} {
    puts "FLAT_HOP FAIL $corner: no D_NET for $name in $spef_file"
    exit 1
  }
  # The SPEF counts in pF
  dict set port_caps $name [expr {[dict get $net_caps $index] * 1000.0}]
}
unset spef_text

# CLOCKS
# Each node's clock pin has a port of its own with an ideal edge, as the views take it. The late node's port
# gets the skew as source latency, which no derate touches, and the two ports share no clock path, so no
# reconvergence credit spans the hop.
create_clock -name clk -period 1000 [get_ports {clk_a clk_b}]
create_clock -name ring_clk -period 20000 [get_ports {ring_clk_a ring_clk_b}]
set_clock_groups -asynchronous -group clk -group ring_clk
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# DERATES OF THE BLOCK
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# HOPS
# The wire of a hop is an assigned delay from node_a's output cell to node_b's first cells, swept up to what the
# port budgets leave of the period: 650 + 650 - 1000 ps on the chain, 500 + 500 - 1000 ps on the broadcast and
# nothing on the ring (8 + 8 - 20 ns). The chain hop is timed at the smallest load that the integration notes
# allow, 10 fF with node_b's pin, and with node_b's pin alone; the other hops with node_b's pin alone.
set hop_budgets {chain 300 bcast 0 ring 0}
set hop_load 10.0
set hop_arcs {}
set hop_nets {}
set pin_loads {}
set port_loads {}
foreach hop [dict keys $hop_budgets] {
  set nets [get_nets "${hop}_data* ${hop}_valid"]
  dict set hop_nets $hop $nets
  foreach net $nets {
    # The hop net reaches the cells through one port of each node, whose nets inside carry the same names
    set drivers {}
    set loads {}
    foreach port [get_pins -of_objects $net] {
      set inner [get_pins -of_objects [get_nets [get_full_name $port]]]
      if {[string match node_a/* [get_full_name $port]]} {
        set drivers [concat $drivers [get_pins $inner -filter "direction == output"]]
      } else {
        set loads [concat $loads [get_pins $inner -filter "direction == input"]]
      }
    }
    if {[llength $drivers] != 1 || ![llength $loads]} {
      puts "FLAT_HOP FAIL $corner: net [get_full_name $net] does not join one cell of node_a to cells of node_b"
      exit 1
    }
    set capacitance 0.0
    foreach load $loads {
      set capacitance [expr {$capacitance + [get_property [$load liberty_port] capacitance]}]
      dict lappend hop_arcs $hop [list $drivers $load]
    }
    set port_wires {}
    foreach port [get_pins -of_objects $net] {
      set port_name [lindex [split [get_full_name $port] /] end]
      if {![dict exists $port_caps $port_name]} {
        puts "FLAT_HOP FAIL $corner: no extracted net for port $port_name"
        exit 1
      }
      dict set port_wires [lindex [split [get_full_name $port] /] 0] [dict get $port_caps $port_name]
    }
    # node_b's pin is its cells and its port's wire; node_a's port wire is part of node_a
    dict set pin_loads [get_full_name $net] [expr {$capacitance + [dict get $port_wires node_b]}]
    dict set port_loads [get_full_name $net] [expr {[dict get $port_wires node_a] + [dict get $port_wires node_b]}]
  }
}

proc set_skew {late_node skew} {
  set_clock_latency -source 0 [get_ports {clk_a clk_b ring_clk_a ring_clk_b}]
  set suffix [dict get {node_a _a node_b _b} $late_node]
  set_clock_latency -source $skew [get_ports "clk$suffix ring_clk$suffix"]
}

# The 10 fF load is the hop wire and node_b's pins together
proc set_wire {hop delay loaded} {
  foreach arc [dict get $::hop_arcs $hop] {
    set_assigned_delay -net -from [lindex $arc 0] -to [lindex $arc 1] $delay
  }
  foreach net [dict get $::hop_nets $hop] {
    set wire [expr {$loaded ? $::hop_load - [dict get $::pin_loads [get_full_name $net]] : 0.0}]
    set_load [expr {$wire + [dict get $::port_loads [get_full_name $net]]}] $net
  }
}

# SWEEP
# node_b late by the skew costs hold and node_a late costs setup; both are timed for each check
set worst {}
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
          if {$fraction == 0 || $budget > 0} {
            lappend timed $hop $wire
          }
        }
        foreach {hop wire} $timed {
          if {$load eq "hop" && $hop ne "chain"} {
            continue
          }
          set endpoints [get_pins -hierarchical "node_b/${hop}_in_*"]
          set paths [find_timing_paths -through $endpoints -path_delay $side -group_path_count 10000 \
            -endpoint_path_count 1]
          set slack {}
          foreach path $paths {
            set path_slack [expr {[$path slack] * 1e12}]
            if {$slack eq "" || $path_slack < $slack} {
              set slack $path_slack
              set worst_path $path
            }
          }
          if {$slack eq ""} {
            puts "FLAT_HOP FAIL $corner $check $hop: no path through the inputs of node_b"
            incr failures
            continue
          }
          puts [format "FLAT_HOP %s %s %s load %s %s late by %g ps, wire %g ps: slack %.1f ps, %d paths" $corner \
            $check $hop $load $late_node $skew $wire $slack [llength $paths]]
          set key [list $check $hop $load]
          if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slack $late_node $wire]
            report_checks -path_delay $side -through $endpoints -to [$worst_path pin] -format full_clock \
              -digits 1 -fields {cap slew}
          }
        }
      }
    }
  }
}

# WORST SLACK PER HOP
# A miss with the smallest load fails the check. The chain hop with node_b's pin alone is held to the floor in
# hold at FF and only reported otherwise.
dict for {key figures} $worst {
  lassign $key check hop load
  lassign $figures slack late_node wire
  set floor 0.0
  set judged [expr {$load eq "hop" || $hop ne "chain"}]
  if {!$judged && $check eq "hold" && $corner eq "ff"} {
    set judged 1
    set floor $pin_hold_floor
  }
  if {!$judged} {
    set verdict REPORT
  } elseif {$slack >= $floor} {
    set verdict PASS
  } else {
    set verdict FAIL
    incr failures
  }
  set load_name [expr {$load eq "hop" ? "[format %g $hop_load]fF" : "pin"}]
  puts [format "FLAT_HOP %s %s %s %s %s: worst slack %.1f ps with %s late by %g ps and %g ps of wire" $verdict \
    $corner $check $hop $load_name $slack $late_node $skew $wire]
}
if {$failures} {
  puts "FLAT_HOP FAIL $corner: $failures hop checks miss or are not timed"
  exit 1
}
puts "FLAT_HOP PASS $corner"
