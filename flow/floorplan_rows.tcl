source flow/common.tcl
read_db $build_dir/2_4_scan.odb

# MACRO KEEP-OUTS AND TAPS
# Rows within the halo of a macro are cut, and every row segment left gets end caps and taps
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

write_db $build_dir/2_floorplan.odb
