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

# CHAIN OUTPUT BRANCH
# The chain_out registers time against the clock pin, so they leave the balanced tree for short branches fed
# straight from the root net beside the clk port. Two buffers, each under half of the registers sorted by
# height, keep the clock slew at the far registers under the limit.
set block [ord::get_db_block]
set root_net [[$block findBTerm clk] getNet]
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
foreach branch {0 1} {
  set group [lrange $chain_registers [expr {$branch * $half}] [expr {$branch * $half + $half - 1}]]
  set branch_buffer [odb::dbInst_create $block $branch_master chain_out_clock_buffer_$branch]
  set branch_net [odb::dbNet_create $block chain_out_clock_$branch]
  $branch_net setSigType CLOCK
  [$branch_buffer findITerm A] connect $root_net
  [$branch_buffer findITerm Y] connect $branch_net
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
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_stage tree
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage cts
report_clock_skew
report_clock_latency -clock clk > $build_dir/5_cts_latency.rpt

report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 -group_path_count 3 \
  > $build_dir/5_cts_setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 -group_path_count 3 > $build_dir/5_cts_hold.rpt
write_db $build_dir/5_cts.odb
