# Port budgets follow the mean clock arrival, so the constraints are read again on the built tree.
set ::clock_tree_built 1
source $::env(USRX_FLOW_SDC)
estimate_parasitics -placement

# mean register clock arrival
set total 0.0
set count 0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    set total [expr {$total + $arrival}]
    incr count
  }
}
set register_arrival [expr {$total / $count}]
set macro_target [expr {$register_arrival - $::env(USRX_MACRO_CLOCK_ADVANCE)}]
utl::info FLW 930 [format "mean register clock arrival %.3f ns, macro clock target %.3f ns" \
  $register_arrival $macro_target]

# macro clocks ahead of their registers
# Macro inputs need about 1 ns of hold at the slow corner. Each macro clock pin is
# moved to the tree net near it whose arrival is closest to the target, which the
# tree builder cannot aim for, and buffers left without loads are removed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clock_pins [$inst findITerm A_CLK]
  }
}

foreach clock_pin $macro_clock_pins {
  set old_net [$clock_pin getNet]
  lassign [$clock_pin getAvgXY] found pin_x pin_y

  # the buffered tree that holds the pin, from its root net down
  set root $old_net
  while {[set driver [$root getFirstOutput]] ne "NULL"
         && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set root [[[$driver getInst] findITerm A] getNet]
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
    if {$distance > 400} {
      continue
    }
    set arrival [get_property [get_pins [$driver_inst getName]/X] arrival_max_rise]
    set cost [expr {abs($arrival - $macro_target) + $distance / 2000.0}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $arrival $distance]
    }
  }
  if {$best eq ""} {
    utl::warn FLW 931 "no tree net near [[$clock_pin getInst] getName]"
    continue
  }
  lassign $best cost new_net arrival distance
  if {$new_net eq $old_net} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $new_net
  utl::info FLW 932 [format "%s/A_CLK to %s, %.3f ns at its driver, %.0f um away" \
    [[$clock_pin getInst] getName] [$new_net getName] $arrival $distance]

  # buffers without loads
  set net $old_net
  while {[llength [$net getITerms]] == 1 && [set driver [$net getFirstOutput]] ne "NULL"} {
    set driver_inst [$driver getInst]
    set input_net [[$driver_inst findITerm A] getNet]
    odb::dbInst_destroy $driver_inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}
estimate_parasitics -placement

foreach clock_pin $macro_clock_pins {
  set name [[$clock_pin getInst] getName]/A_CLK
  utl::info FLW 933 [format "%s at %.3f ns" $name [get_property [get_pins $name] arrival_max_rise]]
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
