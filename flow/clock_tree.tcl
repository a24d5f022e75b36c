# Procedures on the built clock tree, shared by the tree step's hook and the ECO stage.

# Registers one stage from a port, by instance name: the registers that the port
# budgets are set against.
proc usrx_port_registers {} {
  set registers [dict create]
  foreach port [get_ports -quiet {phy* bwmap_* dba* gem* apb_*}] {
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
    }
    foreach pin $pins {
      set inst [$pin instance]
      if {[string match sg13g2_*df* [get_property $inst ref_name]]} {
        dict set registers [get_full_name $inst] $inst
      }
    }
  }
  return $registers
}

# A clock gate whose output loads lie more than min_distance um from it drives them
# through a buffer beside it. The tree builder roots the tree of a gate's far sinks
# at their centroid and leaves the gate to drive the wire there. Returns the gates.
proc usrx_drive_far_gate_loads {block min_distance} {
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
      continue
    }
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$output getAvgXY] found gate_x gate_y
    set far {}
    set far_names {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $gate_x) + abs($y - $gate_y) > $min_distance * $dbu} {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        lappend far [get_pins $name]
        lappend far_names $name
      }
    }
    if {$far eq ""} {
      continue
    }
    incr count
    lappend gates $inst
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $far \
      -location [list [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]] \
      -buffer_name usrx_gate_drive_$count -net_name usrx_gate_drive_net_$count
    utl::info FLW 936 "[$inst getName]: usrx_gate_drive_$count beside it drives [join $far_names {, }]"
  }
  return $gates
}

# clock pins of the registers and macros below a net of the tree, by name
proc usrx_tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || $master eq "sg13g2_slgcp_1"} {
        set output [$inst findITerm [expr {$master eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]]
        if {[set output_net [$output getNet]] ne "NULL"} {
          lappend nets $output_net
        }
      } else {
        lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $sinks
}

# pins by name, one at a time: get_pins on a list escapes the brackets of names
# such as g_store\[0\] once more and finds nothing
proc usrx_pins {names} {
  set pins {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      utl::error FLW 939 "no pin $name"
    }
    lappend pins $pin
  }
  return $pins
}

# mean latest arrival of pins, given as objects
proc usrx_mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

# The tree builder's latency balancing pads every branch with chains of delay
# buffers to the latest one. Once that is faster, the chains are shortened from the
# root down, so that the sinks below each chain come at the mean arrival of the
# reference sinks on average. A chain above a reference sink stays, since it moves
# both alike. Buffers are taken off by odb, one chain end at a time: remove_buffers
# strips every buffer, the tree's too, when a name does not match.
proc usrx_trim_delay_chains {block reference} {
  set is_reference [dict create]
  foreach name $reference {
    dict set is_reference $name 1
  }
  set reference_pins [usrx_pins $reference]
  set removed 0
  set done [dict create]
  while 1 {
    # the outermost chain left: its head has the fewest clock cells above it
    set head ""
    set head_depth -1
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![string match *delaybuf* $name] || [dict exists $done $name]} {
        continue
      }
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match *delaybuf* [[$driver getInst] getName]]} {
        continue
      }
      set depth 0
      set net [[$inst findITerm A] getNet]
      while {[set driver [$net getFirstOutput]] ne "NULL"} {
        incr depth
        set driver_inst [$driver getInst]
        set input [$driver_inst findITerm [expr {[[$driver_inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]]
        if {$input eq "NULL"} {
          break
        }
        set net [$input getNet]
      }
      if {$head_depth < 0 || $depth < $head_depth} {
        set head_depth $depth
        set head $inst
      }
    }
    if {$head eq ""} {
      break
    }
    set chain [list $head]
    while 1 {
      set net [[[lindex $chain end] findITerm X] getNet]
      set next ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match *delaybuf* [[$iterm getInst] getName]]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq "" || [llength [$net getITerms]] != 2} {
        break
      }
      lappend chain $next
    }
    foreach inst $chain {
      dict set done [$inst getName] 1
    }

    set last_net [[[lindex $chain end] findITerm X] getNet]
    set sinks [usrx_tree_sinks $last_net]
    set above_reference 0
    foreach name $sinks {
      if {[dict exists $is_reference $name]} {
        set above_reference 1
        break
      }
    }
    if {$above_reference || $sinks eq ""} {
      continue
    }
    set target [usrx_mean_arrival $reference_pins]
    set mean [usrx_mean_arrival [usrx_pins $sinks]]
    set first [get_pins [[lindex $chain 0] getName]/A]
    set last [get_pins [[lindex $chain end] getName]/X]
    set per_buffer [expr {([get_property $last arrival_max_rise] - [get_property $first arrival_max_rise]) \
                            / [llength $chain]}]
    set count [expr {min([llength $chain], int(round(($mean - $target) / $per_buffer)))}]
    if {$count <= 0} {
      continue
    }
    utl::info FLW 937 [format "%d of %d delay buffers from %s on removed (%.3f ns each): sinks %.3f ns, reference %.3f ns" \
      $count [llength $chain] [[lindex $chain 0] getName] $per_buffer $mean $target]

    # the loads of the chain's last net move to the net ahead of the removed buffers
    set kept [lrange $chain 0 end-$count]
    if {$kept eq ""} {
      set kept_net [[[lindex $chain 0] findITerm A] getNet]
    } else {
      set kept_net [[[lindex $kept end] findITerm X] getNet]
    }
    foreach iterm [$last_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $kept_net
      }
    }
    foreach inst [lrange $chain end-[expr {$count - 1}] end] {
      set output_net [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
    }
    incr removed $count
    estimate_parasitics -placement
  }
  return $removed
}
