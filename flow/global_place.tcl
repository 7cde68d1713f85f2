source flow/common.tcl
load_design $build_dir/3_pdn.odb

# GLOBAL PLACEMENT
# Ports and macros are fixed. Timing-driven placement weights the nets of the worst paths with scan still open.
global_placement \
  -density $::env(PLACE_DENSITY) \
  -timing_driven \
  -routability_driven \
  -skip_io

estimate_parasitics -placement
report_stage global
write_db $build_dir/4_1_global.odb
