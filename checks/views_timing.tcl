set views_dir $::env(VIEWS_DIR)
set corners $::env(VIEWS_CORNERS)

# LIBRARIES
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
  set corner_libs [dict get [list ss $::env(SLOW_LIBS) tt $::env(TYPICAL_LIBS) ff $::env(FAST_LIBS)] $corner]
  foreach lib [concat $corner_libs $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}

# ROUTED DESIGN WITH THE EXTRACTED WIRES OF THE VIEWS
read_db $::env(VIEWS_DB)
set ::clock_tree_built 1
foreach sdc $::env(VIEWS_SDC) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $views_dir/irc_node_$corner.spef
}

# MODEL CONDITIONS
# write_timing_model takes nominal delays without uncertainty or CRPR, from inputs that switch at the clock
# port's edge, so the figures here are taken the same way
unset_timing_derate
set_input_delay -clock clk 0 [get_ports chain_in_*]
# The output load is a point of the model's load index, so that no interpolation enters the comparison
set output_load 11.52
set_load $output_load [get_ports chain_out_*]
puts "VIEWS_TIMING load $output_load"

# CLOCK TO OUTPUT
foreach corner $corners {
  foreach port [get_ports chain_out_*] {
    foreach transition {rise fall} {
      set paths [find_timing_paths -corner $corner -${transition}_to $port -path_delay max]
      if {[llength $paths] != 1} {
        puts "VIEWS_TIMING_ERROR $corner no path to [get_full_name $port] $transition"
        exit 1
      }
      set arrival [expr {[[lindex $paths 0] data_arrival_time] * 1e12}]
      puts [format "VIEWS_TIMING %s clock_to_output %s %s %.3f" $corner [get_full_name $port] $transition $arrival]
    }
  }
}

# SETUP AND HOLD
# Setup is data less clock latency plus the check, hold is clock latency less data plus the check, worst over
# the capture registers of the port
foreach corner $corners {
  foreach port [get_ports chain_in_*] {
    foreach transition {rise fall} {
      foreach side {max min} {
        set paths [find_timing_paths -corner $corner -${transition}_from $port -path_delay $side \
          -group_path_count 100 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
          puts "VIEWS_TIMING_ERROR $corner no path from [get_full_name $port] $transition"
          exit 1
        }
        set worst {}
        foreach path $paths {
          set data [$path data_arrival_time]
          set clock [$path target_clk_delay]
          set check [$path margin]
          set value [expr {$side eq "max" ? $data - $clock + $check : $clock - $data + $check}]
          if {$worst eq "" || $value > $worst} {
            set worst $value
          }
        }
        set kind [dict get {max setup min hold} $side]
        puts [format "VIEWS_TIMING %s %s %s %s %.3f" $corner $kind [get_full_name $port] $transition [expr {$worst * 1e12}]]
      }
    }
  }
}
