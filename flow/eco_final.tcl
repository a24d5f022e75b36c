source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
log_cmd read_db $::env(USRX_ECO_SOURCE)/6_final.odb
set block [ord::get_db_block]

# constraints on the built tree
set ::clock_tree_built 1
source $::env(USRX_FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# parasitics of the routed layout, one file for each corner
foreach corner $::env(CORNERS) {
  set spef $::env(USRX_ECO_SPEF_$corner)
  log_cmd read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# placement and connections before the repair
proc usrx_eco_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc usrx_eco_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

log_cmd remove_fillers
set state_before [usrx_eco_state $block]
set pins_before [usrx_eco_pins $block]
source $::env(FASTROUTE_TCL)
log_cmd global_route -start_incremental

# clock nets over the fanout limit
# The ECO rounds move a port register more than 0.25 ns after the mean one tree
# stage up, onto the net above its leaf buffer. In repair_eco2 two such moves hung
# 20 of port 0's PHY registers on one upper net beside its four buffers, 24 loads
# against the limits' 8. The registers of such a net are split by position into
# groups of at most 8, each behind a buffer at its centroid.
set fanout_limit 8
set dbu [$block getDbUnitsPerMicron]
set split_buffers 0
foreach net [$block getNets] {
  set loads {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lappend loads $iterm
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend registers [list $x $y [$iterm getInst]/[[$iterm getMTerm] getName] $iterm]
    }
  }
  if {[llength $loads] <= $fanout_limit || [llength $registers] < 2} {
    continue
  }
  set registers [lsort -integer -index 0 $registers]
  for {set first 0} {$first < [llength $registers]} {incr first $fanout_limit} {
    set group [lrange $registers $first [expr {$first + $fanout_limit - 1}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry x y name iterm
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $group]
    incr split_buffers
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins \
      -location [list [expr {$sum_x / double($count * $dbu)}] [expr {$sum_y / double($count * $dbu)}]] \
      -buffer_name usrx_clock_split_$split_buffers -net_name usrx_clock_split_net_$split_buffers
  }
  utl::info FLW 941 "[$net getName]: [llength $loads] loads, [llength $registers] registers split into groups"
}
utl::info FLW 942 "$split_buffers buffers split clock nets over $fanout_limit loads"

# register clock pins with a slow edge
# A reroute of the last round can lengthen a leaf net after its edge was read: in
# repair_eco2 one snapshot register of port 0 came to 301 ps at typical. A pin from
# 0.17 ns at slow on gets a leaf buffer, as in the rounds.
set leaf_slew 0.17
set leaf_buffers 0
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
    continue
  }
  set slew [get_property $pin slew_max_rise]
  if {$slew < $leaf_slew} {
    continue
  }
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  incr leaf_buffers
  utl::info FLW 943 [format "%s: a clock slew of %.3f ns" [get_full_name $pin] $slew]
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [list $pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name usrx_final_leaf_$leaf_buffers -net_name usrx_final_leaf_net_$leaf_buffers
}
utl::info FLW 944 "$leaf_buffers register clock pins given a leaf buffer"

# the new nets on estimates, and hold with the rounds' margins
estimate_parasitics -placement
set ::env(HOLD_SLACK_MARGIN) $::env(USRX_ECO_HOLD_MARGIN)
set ::env(SETUP_SLACK_MARGIN) 0.2
repair_timing_helper -hold
unset ::env(SETUP_SLACK_MARGIN)
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Only new and resized cells are legalized, so the routing of the rest stands.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $state_before $name]
      && [lindex [dict get $state_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# wires of the nets whose pins changed or moved
set state_after [usrx_eco_state $block]
set changed_insts [dict create]
dict for {name value} $state_after {
  if {![dict exists $state_before $name] || [dict get $state_before $name] ne $value} {
    dict set changed_insts $name 1
  }
}
set pins_after [usrx_eco_pins $block]
set rerouted 0
dict for {name pins} $pins_after {
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  foreach pin $pins {
    if {$changed} {
      break
    }
    set changed [dict exists $changed_insts [file dirname $pin]]
  }
  if {$changed} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
utl::info FLW 920 "[dict size $changed_insts] cells new or changed, $rerouted nets to route again"
log_cmd global_route -end_incremental

# An ECO without changes keeps its routing.
if {$rerouted > 0} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
  log_cmd detailed_route {*}$route_args
  for {set round 0} {$round < 2 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect

log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
log_cmd write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
