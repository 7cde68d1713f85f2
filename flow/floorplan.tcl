source flow/common.tcl

read_physical
read_verilog $build_dir/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(FUNC_SDC)

# Synthesis buffers on feed-throughs only. They go before sizing, so the start utilization counts what is placed.
remove_buffers

# CORE SIZE
# Flops count at the area of their scan twin, since the swap follows at once and the start utilization
# must hold for the scan netlist.
set scan_twin {}
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  dict set scan_twin ${plain}_ASAP7_75t_L ${scan}_ASAP7_75t_L
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set std_area 0.0
set macro_area 0.0
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set master [[ord::get_db] findMaster $cell]
  if {[dict exists $scan_twin $cell]} {
    set master [[ord::get_db] findMaster [dict get $scan_twin $cell]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set std_area [expr {$std_area + $area}]
  }
}

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {($std_area + $macro_area) / $utilization}]
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_height [expr {$row_height * round(sqrt($core_area / $::env(CORE_ASPECT)) / $row_height)}]
set core_width [expr {$site_width * round($core_height * $::env(CORE_ASPECT) / $site_width)}]
set margin $::env(CORE_MARGIN)
puts [format "FLOORPLAN core area = (%.1f um2 cells + %.1f um2 macros) / %.2f = %.1f um2" \
  $std_area $macro_area $utilization $core_area]
puts [format "FLOORPLAN core %.3f x %.3f um (aspect %.3f), die %.3f x %.3f um" $core_width $core_height \
  [expr {$core_width / $core_height}] [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]

initialize_floorplan \
  -site $::env(SITE) \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

write_db $build_dir/2_1_init.odb
