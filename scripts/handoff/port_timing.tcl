# clocks of the registers that each port reaches
proc handoff_port_clocks {} {
  set clock_of {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach cell [all_registers -clock $name -cells] {
      dict lappend clock_of [get_full_name $cell] $name
    }
  }
  set found {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      if {[sta::is_clock_src [sta::get_port_pin $port]]} {
        dict set found [get_full_name $port] {}
        continue
      }
      set pins [get_fanout -from $port -endpoints_only -flat]
    } elseif {$direction eq "output"} {
      set pins [get_fanin -to $port -startpoints_only -flat]
    } else {
      continue
    }
    set clocks {}
    foreach pin $pins {
      if {[$pin is_top_level_port]} {
        continue
      }
      set cell [get_full_name [$pin instance]]
      if {[dict exists $clock_of $cell]} {
        foreach name [dict get $clock_of $cell] {
          if {$name ni $clocks} {
            lappend clocks $name
          }
        }
      }
    }
    dict set found [get_full_name $port] [lsort $clocks]
  }
  return $found
}

# The setup and hold requirement of each input and the clock-to-output time of
# each output, against the clock at its own pin with no external delay, so that
# the routed netlist and the harness compare line by line.
proc handoff_write_port_timing {path port_clocks} {
  foreach port [dict keys $port_clocks] {
    set add ""
    foreach clock [dict get $port_clocks $port] {
      if {[get_property [get_ports $port] direction] eq "input"} {
        set_input_delay 0 -clock $clock {*}$add [get_ports $port]
      } else {
        set_output_delay 0 -clock $clock {*}$add [get_ports $port]
      }
      set add -add_delay
    }
  }

  set stream [open $path w]
  puts $stream "port\tdirection\tclock\tcheck\tedge\tns"
  foreach port [lsort -dictionary [dict keys $port_clocks]] {
    set direction [get_property [get_ports $port] direction]
    set clocks [dict get $port_clocks $port]
    if {![llength $clocks]} {
      puts $stream "$port\t$direction\t-\t-\t-\t-"
      continue
    }
    foreach side {max min} {
      foreach edge {rise fall} {
        if {$direction eq "input"} {
          set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
                      -group_path_count 1 -endpoint_path_count 1]
        } else {
          set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side \
                      -group_path_count 1 -endpoint_path_count 1]
        }
        set worst {}
        foreach end $ends {
          if {[$end is_unconstrained]} {
            continue
          }
          set launch [get_name [get_property $end startpoint_clock]]
          set capture [get_name [get_property $end endpoint_clock]]
          if {$launch ne $capture || $launch ni $clocks} {
            continue
          }
          if {$direction eq "output"} {
            set value [$end data_arrival_time]
          } elseif {$side eq "max"} {
            set value [expr {[[sta::find_clock $capture] period] - [$end slack]}]
          } else {
            set value [expr {-[$end slack]}]
          }
          if {![dict exists $worst $capture]
              || ($direction eq "output" && $side eq "min" ? $value < [dict get $worst $capture]
                                                           : $value > [dict get $worst $capture])} {
            dict set worst $capture $value
          }
        }
        if {$direction eq "output"} {
          set check [expr {$side eq "max" ? "output_max" : "output_min"}]
        } else {
          set check [expr {$side eq "max" ? "setup" : "hold"}]
        }
        dict for {clock value} $worst {
          puts $stream [format "%s\t%s\t%s\t%s\t%s\t%.4f" $port $direction $clock $check $edge [expr {$value * 1e9}]]
        }
      }
    }
  }
  close $stream
}
