source flow/common.tcl
load_design $build_dir/4_2_scan.odb

# ELECTRICAL REPAIR
# Every switching port gets its own buffer; tie cells are split so each sits beside its load
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
buffer_ports -inputs -outputs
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
