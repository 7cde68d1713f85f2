# PORT ARCS OF THE BLOCK
# A setup or hold arc is the latest or earliest arrival at the data pin that meets the check, against the
# capture clock's arrival at its own pin. A clock-to-output arc is the output's arrival against the launch
# clock's arrival at its pin, early and late, at each load given. Pin arrivals are read after the port drivers.
# Every arc is timed with whatever input conditions, derates and uncertainty the session holds.
proc pin_arrival {pin transition side clock} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ [v^](?:min|max) (\S+) } [$path tag] -> tag_clock] && $tag_clock eq $clock} {
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$found eq "" || ($side eq "min" && $arrival < $found) || ($side eq "max" && $arrival > $found)} {
        set found $arrival
      }
    }
  }
  $paths finish
  if {$found eq ""} {
    error "no $side $transition arrival of $clock at [get_full_name $pin]"
  }
  return $found
}

# A path's pins run from its end to its start
proc start_pin {path} {
  return [lindex [$path pins] end]
}

proc data_inputs {} {
  set inputs {}
  foreach port [get_ports * -filter "direction == input"] {
    if {[get_full_name $port] ni {clk ring_clk}} {
      lappend inputs $port
    }
  }
  return $inputs
}

# Hold arcs with side min, setup arcs with side max
proc write_check_arcs {arcs_file side} {
  set arc_count 0
  foreach port [data_inputs] {
    foreach transition {rise fall} {
      foreach path_end [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 1 \
                          -sort_by_slack] {
        # A max-delay bound has no capture clock path, so only its presence is recorded
        if {[$path_end is_path_delay]} {
          puts $arcs_file "bound [get_full_name $port]"
          continue
        }
        if {![$path_end is_check] && ![$path_end is_gated_clock]} {
          continue
        }
        set clock [get_name [$path_end target_clk]]
        set data_pin [start_pin [$path_end path]]
        set clock_pin [start_pin [$path_end target_clk_path]]
        set data_arrival [pin_arrival $data_pin $transition $side $clock]
        set slack [sta::time_sta_ui [$path_end slack]]
        # Hold captures on the late clock, setup on the early one a period later: no port path has a multicycle
        if {$side eq "min"} {
          set value [expr {$data_arrival - $slack - [pin_arrival $clock_pin rise max $clock]}]
        } else {
          set period [sta::time_sta_ui [[$path_end target_clk] period]]
          set value [expr {$period + [pin_arrival $clock_pin rise min $clock] - $data_arrival - $slack}]
        }
        puts $arcs_file [format "check %s %s %s %s %.5f" [get_full_name $port] [get_full_name $clock_pin] \
          [dict get {min hold max setup} $side] $transition $value]
        incr arc_count
      }
    }
  }
  return $arc_count
}

# Outputs are timed ahead of any change of the input edges: after those, set_load on the outputs no longer took
# effect below the constraints' 10 fF
proc write_output_arcs {arcs_file loads} {
  set arc_count 0
  foreach load $loads {
    set_load $load [all_outputs]
    foreach transition {rise fall} {
      foreach side {min max} {
        foreach path_end [find_timing_paths -${transition}_to [all_outputs] -path_delay $side \
                            -group_path_count 100000 -endpoint_path_count 1] {
          if {![$path_end is_output_delay]} {
            continue
          }
          set clock [get_name [$path_end target_clk]]
          set clock_pin [sta::get_port_pin_error clock $clock]
          set value [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - [pin_arrival $clock_pin rise $side $clock]}]
          puts $arcs_file [format "output %s %s %s %s %s %.5f" [get_full_name [$path_end pin]] \
            [get_full_name $clock_pin] $transition [dict get {min early max late} $side] $load $value]
          incr arc_count
        }
      }
    }
  }
  return $arc_count
}
