source flow/common.tcl
load_design $build_dir/4_2_scan.odb

# ELECTRICAL REPAIR
# Every switching port gets its own buffer; tie cells are split so each sits beside its load
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
buffer_ports -inputs -outputs

# CHAIN OUTPUT CELLS
# chain_out is timed from the clock pin: its latest change at SS bounds the output budget and its earliest change
# at FF sets the next node's chain_in lead. An SLVT cell's FF delay is a larger share of its SS delay than an LVT
# cell's (scan flop clock to QN at 2 fF in the kit's Liberty: SDFHx4 SLVT SS 43.5 and FF 26.0 ps, SDFHx1 LVT 65.2
# and 34.4), and a strong driver's delay moves little with the hop's load (BUFx6f SLVT 2.9 ps at FF from 1 to
# 10 fF, BUFx2 LVT 10.2). Each chain_out register and port buffer takes such a cell, and the SS time that they
# free goes to the launch delay on the clock branch, which moves the earliest change at FF later. The port
# buffers are kept from the resizer.
foreach register [get_cells -filter "ref_name =~ SDFH*" $::env(CHAIN_OUT_REGISTERS)] {
  if {![replace_cell $register $::env(CHAIN_OUT_REGISTER_CELL)]} {
    error "place: [get_full_name $register] could not become $::env(CHAIN_OUT_REGISTER_CELL)"
  }
}
set chain_out_drivers 0
foreach port [get_ports chain_out_*] {
  set drivers {}
  foreach term [[[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      lappend drivers [[$term getInst] getName]
    }
  }
  set driver [get_cells -quiet $drivers]
  if {[llength $drivers] != 1 || [llength $driver] != 1 || ![string match BUF* [get_property $driver ref_name]]} {
    error "place: [get_full_name $port] is not driven by one port buffer"
  }
  if {![replace_cell $driver $::env(CHAIN_OUT_DRIVER)]} {
    error "place: [get_full_name $driver] could not become $::env(CHAIN_OUT_DRIVER)"
  }
  set_dont_touch $driver
  incr chain_out_drivers
}
puts "PLACE_REPORT chain_out registers on $::env(CHAIN_OUT_REGISTER_CELL), $chain_out_drivers port buffers on\
 $::env(CHAIN_OUT_DRIVER)"

estimate_parasitics -placement
report_stage stitched
# Routed parasitics raise the slews that placement estimates, so repair keeps a fifth of the limits in hand
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
estimate_parasitics -placement
report_stage repaired_design

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
estimate_parasitics -placement
report_stage repaired_timing

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage detailed

report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 -group_path_count 3 \
  > $build_dir/4_place_setup.rpt
report_checks -path_delay min -digits 1 -group_path_count 3 > $build_dir/4_place_hold.rpt
write_db $build_dir/4_place.odb
