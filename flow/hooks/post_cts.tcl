# Port budgets follow the mean clock arrival, so the constraints are read again on the built tree.
set ::clock_tree_built 1
source $::env(USRX_FLOW_SDC)
source $::env(FLOW_DIR)/clock_tree.tcl
estimate_parasitics -placement

# far branches of the clock gates
# The tree builder gave each solver gate's ten store gates a tree of their own,
# rooted at their centroid some 840 um away, and left the gate (sg13g2_slgcp_1) to
# drive that wire: 0.82 ns in the gate and a 1.0 ns slew at slow. Its latency
# balancing then padded every other branch to that one with chains of delay
# buffers. After routing the store registers came 0.4 to 0.9 ns ahead of the rest,
# since the wire's delay was estimated high (runs of gate_eco2). A buffer beside
# the gate drives such a wire; the tree builder puts one every 200 um on its own
# wires, so a load farther than 300 um from its gate gets it. The chains are then
# shortened so that the other branches meet those gates' sinks again.
set block [ord::get_db_block]
set driven_gates [usrx_drive_far_gate_loads $block 300]
if {$driven_gates ne ""} {
  estimate_parasitics -placement
  set reference {}
  foreach gate $driven_gates {
    lappend reference {*}[usrx_tree_sinks [[$gate findITerm GCLK] getNet]]
  }
  set removed [usrx_trim_delay_chains $block $reference]
  utl::info FLW 938 [format "%d delay buffers removed; the driven gates' %d sinks at %.3f ns on average" \
    $removed [llength $reference] [usrx_mean_arrival [usrx_pins $reference]]]
}

# mean register clock arrivals
foreach clock {clk pclk} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  dict set register_arrival $clock [expr {$total / $count}]
}
set macro_target [expr {[dict get $register_arrival clk] - $::env(USRX_MACRO_CLOCK_ADVANCE)}]
utl::info FLW 930 [format "mean register clock arrival %.3f ns, macro clock target %.3f ns" \
  [dict get $register_arrival clk] $macro_target]

# A clock pin moves to the net of its own tree near it whose arrival is closest to
# the target, among nets with room under the fanout limit. Buffers left without
# loads are removed.
proc usrx_move_clock_pin {clock_pin targets max_distance} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set old_net [$clock_pin getNet]
  lassign [$clock_pin getAvgXY] found pin_x pin_y

  # the buffered tree that holds the pin, from its root net down
  set root $old_net
  while {[set driver [$root getFirstOutput]] ne "NULL"
         && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set root [[[$driver getInst] findITerm A] getNet]
  }
  set target [dict get $targets clk]
  if {[dict exists $targets [$root getName]]} {
    set target [dict get $targets [$root getName]]
  }
  set nets [list $root]
  set best ""
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    set loads 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      incr loads
      set load_inst [$load getInst]
      if {[string match sg13g2_buf_* [[$load_inst getMaster] getName]]} {
        set output_net [[$load_inst findITerm X] getNet]
        if {$output_net ne "NULL"} {
          lappend nets $output_net
        }
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $loads >= 7} {
      continue
    }
    set driver_inst [$driver getInst]
    lassign [$driver_inst getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > $max_distance} {
      continue
    }
    set arrival [get_property [get_pins [$driver_inst getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    set cost [expr {abs($arrival - $target) + $distance / 2000.0}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $arrival $distance]
    }
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best cost new_net arrival distance
  if {$new_net eq $old_net} {
    return ""
  }
  $clock_pin disconnect
  $clock_pin connect $new_net

  set net $old_net
  while {[llength [$net getITerms]] == 1 && [set driver [$net getFirstOutput]] ne "NULL"} {
    set driver_inst [$driver getInst]
    set input_net [[$driver_inst findITerm A] getNet]
    odb::dbInst_destroy $driver_inst
    odb::dbNet_destroy $net
    set net $input_net
  }
  return [format "%s/%s to %s, %.3f ns at its driver, %.0f um away" [[$clock_pin getInst] getName] \
    [[$clock_pin getMTerm] getName] [$new_net getName] $arrival $distance]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock pins far from their drivers
# The tree builder hangs a few registers on upper tree nets with some hundred um of
# wire, which gave 0.42 ns of clock slew at sign-off. They move to leaf nets nearby
# that reach them near the mean arrival of their clock.
foreach inst [$block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [set net [$clock_pin getNet]] eq "NULL"
      || [set driver [$net getFirstOutput]] eq "NULL"} {
    continue
  }
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  lassign [[$driver getInst] getLocation] x y
  if {abs($x - $pin_x) + abs($y - $pin_y) > 150 * $dbu} {
    set moved [usrx_move_clock_pin $clock_pin $register_arrival 200]
    if {$moved ne ""} {
      utl::info FLW 931 $moved
    }
  }
}

# port registers near the mean arrival
# Port budgets are set against the mean arrival, and the tree builder left a GEM
# output register 0.35 ns ahead of it. Registers one stage from a port move to a
# net of their own tree that reaches them within 0.2 ns of the mean.
dict for {name sta_inst} [usrx_port_registers] {
  set inst [sta::sta_to_db_inst $sta_inst]
  set clock_pin [$inst findITerm CLK]
  set clock [expr {[string match *u_apb* $name] ? "pclk" : "clk"}]
  set arrival [get_property [$sta_inst find_pin CLK] arrival_max_rise]
  if {![string is double -strict $arrival]
      || abs($arrival - [dict get $register_arrival $clock]) < 0.2} {
    continue
  }
  set moved [usrx_move_clock_pin $clock_pin [list clk [dict get $register_arrival $clock]] 200]
  if {$moved ne ""} {
    utl::info FLW 935 "port register $moved"
  }
}
estimate_parasitics -placement

# macro clocks ahead of their registers
# Macro inputs need about 1 ns of hold at the slow corner, and the tree builder
# cannot aim a sink ahead of the rest.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clock_pins [$inst findITerm A_CLK]
  }
}
foreach clock_pin $macro_clock_pins {
  set moved [usrx_move_clock_pin $clock_pin [list clk $macro_target] 400]
  if {$moved ne ""} {
    utl::info FLW 932 $moved
  }
}
estimate_parasitics -placement

foreach clock_pin $macro_clock_pins {
  set name [[$clock_pin getInst] getName]/A_CLK
  utl::info FLW 933 [format "%s at %.3f ns" $name [get_property [get_pins $name] arrival_max_rise]]
}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew > 0.2} {
    utl::info FLW 934 [format "%s has a clock slew of %.3f ns" [get_full_name $pin] $slew]
  }
}

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# slack after the repair on the built tree, and hold at the macro inputs
report_worst_slack -max
report_worst_slack -min
report_tns
set macro_inputs {}
foreach clock_pin $macro_clock_pins {
  foreach pin [get_pins -of_objects [get_cells [[$clock_pin getInst] getName]] -filter "direction == input"] {
    lappend macro_inputs $pin
  }
}
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -to $macro_inputs -format end
}
