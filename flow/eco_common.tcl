# set-up and finishing of an ECO stage on a routed layout, for eco_close.tcl

proc usrx_eco_open {} {
  log_cmd read_db $::env(USRX_ECO_SOURCE)/6_final.odb

  # Parasitics of the routed layout, one file for each corner, then the constraints
  # on the built tree. The port budgets count from the register nearest the mean
  # clock arrival, which the SDC finds when it is sourced, so the parasitics are
  # read first; sourced before them, it finds another register and times the
  # ports against that one. The files are read again after the SDC, since a load
  # that it sets is timed only from the next read.
  usrx_eco_read_spef
  set ::clock_tree_built 1
  source $::env(USRX_FLOW_SDC)
  source $::env(LAYER_PARASITICS_FILE)
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
  usrx_eco_read_spef
  usrx_eco_report
  return [ord::get_db_block]
}

proc usrx_eco_read_spef {} {
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $::env(USRX_ECO_SPEF_$corner)
  }
}

proc usrx_eco_report {} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# placement and connections, to find what a repair changed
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

proc usrx_eco_finish {block state_before pins_before} {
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
  set rerouted 0
  dict for {name pins} [usrx_eco_pins $block] {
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
}
