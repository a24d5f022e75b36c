# Worst setup slack of each gated register group at one corner, for review
# row C3: the slack at the group's D pins and through its Q pins, and the
# clock arrival at its flip-flops.
#
#   GROUP_ODB=.../6_final.odb GROUP_SPEF=.../slow.spef GROUP_SDC=flow/constraints/usrx_func.sdc \
#   GROUP_LIBS="cell and SRAM Liberty files" openroad -no_init -exit scripts/group_slack.tcl
#
# Each group is a pattern of flip-flop instance names. The script stops with an
# error when an input is missing or a group matches no flip-flop.

foreach name {GROUP_ODB GROUP_SPEF GROUP_SDC GROUP_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "group_slack: $name is not set"
  }
}
foreach lib $::env(GROUP_LIBS) {
  read_liberty $lib
}
read_db $::env(GROUP_ODB)
set divider [lindex [exec grep -m1 DIVIDER $::env(GROUP_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(GROUP_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(GROUP_SDC)

set groups {
  "syndrome results"          {u_port*/u_syndrome/syn_values* u_port*/u_syndrome/syn_length*}
  "solver store slots"        {u_port*/u_kes/u_queue/g_store*}
  "descriptor waiting slots"  {u_port*/u_desc_queue/g_waiting*}
  "descriptor ring slots"     {u_port*/u_desc_queue/g_ring*}
  "snapshot registers"        {u_port*/u_counters/snap_word* u_port*/u_counters/snap_events*}
  "snapshot ONU register"     {u_port*/u_counters/staged_snap_onu*}
  "aligner (not gated)"       {u_port*/u_align/*}
}

puts [format "%-28s %6s %10s %10s %22s" group flops "D slack" "Q slack" "clock arrival"]
foreach {label patterns} $groups {
  set flops {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      if {[string match sg13g2_*df* [get_property $cell ref_name]]} {
        lappend flops $cell
      }
    }
  }
  if {$flops eq {}} {
    error "group_slack: no flip-flop matches $label"
  }
  set d_worst 1e9
  set q_worst 1e9
  set a_min 1e9
  set a_max -1e9
  foreach cell $flops {
    set name [get_full_name $cell]
    set d [get_property [get_pins $name/D] slack_max]
    set q [get_property [get_pins $name/Q] slack_max]
    set a [get_property [get_pins $name/CLK] arrival_max_rise]
    if {[string is double -strict $d] && $d < $d_worst} { set d_worst $d }
    if {[string is double -strict $q] && $q < $q_worst} { set q_worst $q }
    if {[string is double -strict $a]} {
      if {$a < $a_min} { set a_min $a }
      if {$a > $a_max} { set a_max $a }
    }
  }
  puts [format "%-28s %6d %10.3f %10.3f %10.3f to %7.3f" $label [llength $flops] $d_worst $q_worst $a_min $a_max]
}
report_worst_slack -max
