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

# repair on the extracted parasitics
# Buffer removal crashed on a routed layout read with its parasitics, and would
# move wires that are not short of time anyway.
# Sign-off found 2 SRAM inputs 61 ps short of what the repair here had left, so
# hold is repaired to a margin of its own.
set ::env(HOLD_SLACK_MARGIN) $::env(USRX_ECO_HOLD_MARGIN)
repair_design_helper
repair_timing_helper -setup -skip_buffer_removal
# Hold repair keeps 0.2 ns of setup slack on the paths that it lengthens. In
# gate_eco2 it put a 0.64 ns delay cell at the root of dba1_ready's fanout on a
# path that it read at +0.12 ns, and sign-off read -0.045 ns there.
set ::env(SETUP_SLACK_MARGIN) 0.2
repair_timing_helper -hold
unset ::env(SETUP_SLACK_MARGIN)

# macro inputs over their slew limit
# repair_design buffers a net whose own slew is too long, but a short net behind a
# small gate can miss the macro's limit through the gate's input edge alone (0.665 ns
# against 0.595 at A_BIST_MEN behind a 1.59 ns edge). The gate is upsized until the
# pin is 10% inside the SRAMs' limit at slow (0.595 ns). This runs on the extracted
# parasitics, since the estimates below leave the 1.59 ns edge out. Hold at the pin
# is repaired below.
set macro_slew_limit [expr {0.9 * 0.595}]
set upsized 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    set driver_iterm ""
    foreach net_iterm [[$iterm getNet] getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver_iterm $net_iterm
      }
    }
    if {$driver_iterm eq ""} {
      continue
    }
    set driver [$driver_iterm getInst]
    while {[get_property $pin slew_max] > $macro_slew_limit} {
      set master [[$driver getMaster] getName]
      if {![regexp {^(.*)_(\d+)$} $master -> function drive]} {
        break
      }
      set bigger ""
      foreach size {2 4 8 16} {
        set candidate ${function}_$size
        if {$size > $drive && [get_lib_cells -quiet */$candidate] ne ""
            && $candidate ni $::env(DONT_USE_CELLS)} {
          set bigger $candidate
          break
        }
      }
      if {$bigger eq ""} {
        utl::warn FLW 923 "[get_full_name $pin]: [get_property $pin slew_max] ns behind $master, no larger cell"
        break
      }
      replace_cell [$driver getName] $bigger
      incr upsized
    }
  }
}
utl::info FLW 922 "$upsized gates ahead of macro inputs upsized for slew"

# register clock pins with a slow edge, and port registers ahead of the tree
# The tree can leave a register on an upper net of some hundred um whose leaf
# buffers are all full (0.60 ns at typical for one GEM register of run frame).
# It also hangs a few registers on an upper net beside its buffers, one leaf
# stage ahead of their neighbours: two GEM output registers of port 1 in run
# frame_eco2, 0.33 ns ahead of the clock's mean arrival at slow, against the
# 0.2 ns that the tree step allows port registers. On sign-off's parasitics,
# such a register gets a leaf buffer of its own beside it, as its neighbours have.
proc usrx_drives_clock_buffers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

set register_arrival {}
foreach clock {clk pclk} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
      dict set register_arrival [get_full_name $pin] $clock
    }
  }
  dict set clock_mean $clock [expr {$total / $count}]
  utl::info FLW 925 [format "mean %s register clock arrival %.3f ns at slow" $clock [dict get $clock_mean $clock]]
}

# registers one stage from a port, as the tree step finds them
set port_clock_pins {}
dict for {name inst} [usrx_port_registers] {
  dict set port_clock_pins [get_full_name [$inst find_pin CLK]] 1
}

# The clock slew limit is 150 ps at typical. gate_eco2's worst clock pin had 0.237 ns
# at slow for 194 ps at typical (0.82), so 150 ps stands for 0.184 ns at slow, and a
# pin from 0.17 ns at slow on gets a leaf buffer.
set leaf_slew 0.17
set leaf_buffers 0
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
    continue
  }
  set name [get_full_name $pin]
  set slew [get_property $pin slew_max_rise]
  set arrival [get_property $pin arrival_max_rise]
  set early 0.0
  if {[dict exists $port_clock_pins $name] && [dict exists $register_arrival $name]} {
    set early [expr {[dict get $clock_mean [dict get $register_arrival $name]] - $arrival}]
  }
  if {$slew >= $leaf_slew} {
    set reason [format "a clock slew of %.3f ns" $slew]
  } elseif {$early > 0.2 && [usrx_drives_clock_buffers [[$inst findITerm CLK] getNet]]} {
    set reason [format "a port register %.3f ns ahead of the mean on an upper net" $early]
  } else {
    continue
  }
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  incr leaf_buffers
  utl::info FLW 926 "$name: $reason"
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [list $pin] \
    -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
    -buffer_name usrx_clock_leaf_$leaf_buffers -net_name usrx_clock_leaf_net_$leaf_buffers
}
utl::info FLW 924 "$leaf_buffers register clock pins given a leaf buffer"

# port registers behind the tree
# Port 0's PHY registers of gate_eco2 hung on leaf buffers at the ends of 800 um
# tree wires, 0.35 ns after the clock's mean at slow on sign-off's parasitics,
# against the 0.3 ns that the port budgets allow. A port register more than
# 0.25 ns after the mean moves to the input net of its leaf buffer, one stage
# earlier, when that buffer belongs to the tree.
set late_moved 0
dict for {name inst} [usrx_port_registers] {
  set pin [$inst find_pin CLK]
  set pin_name [get_full_name $pin]
  if {![dict exists $register_arrival $pin_name]} {
    continue
  }
  set late [expr {[get_property $pin arrival_max_rise] - [dict get $clock_mean [dict get $register_arrival $pin_name]]}]
  if {$late <= 0.25} {
    continue
  }
  set clock_iterm [[sta::sta_to_db_inst $inst] findITerm CLK]
  set leaf_net [$clock_iterm getNet]
  set leaf ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  if {$leaf eq "" || ![string match clkbuf* [$leaf getName]]} {
    continue
  }
  set upper_net [[$leaf findITerm A] getNet]
  $clock_iterm disconnect
  $clock_iterm connect $upper_net
  incr late_moved
  utl::info FLW 927 [format "%s: %.3f ns after the mean, moved from %s to %s" $pin_name $late \
    [$leaf_net getName] [$upper_net getName]]
}
utl::info FLW 928 "$late_moved port registers moved one tree stage up"

# Nets made by the repair have no extracted parasitics and count as bare pins, which
# left a new buffer with 1.4 ns of slew. Another pass on estimates sizes them for their wire.
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup -skip_buffer_removal


# hold endpoints left short
# repair_timing leaves a few endpoints in every round (RSZ-0064). Each gets a delay
# cell in front of its pin, where its setup slack at the slow corner allows it.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set delay_cell sg13g2_dlygate4sd1_1
set short_pins [dict create]
foreach corner $::env(CORNERS) {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 200 \
                  -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin [get_property $path endpoint]
    dict set short_pins [get_full_name $pin] $pin
  }
}

# The paths are stale once the netlist changes, so the pins are collected first.
set patched 0
dict for {name pin} $short_pins {
  if {[get_property $pin is_port] || [get_property $pin slack_max] < 1.0} {
    continue
  }
  insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
    -buffer_name usrx_hold_[incr patched] -net_name usrx_hold_net_$patched
}
utl::info FLW 921 "$patched hold endpoints given a delay cell"
estimate_parasitics -placement


report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner $::env(CORNERS) {
  report_checks -path_delay min -corner $corner -group_path_count 10 -format end
}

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
