source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/eco_common.tcl
set block [usrx_eco_open]

log_cmd remove_fillers
set state_before [usrx_eco_state $block]
set pins_before [usrx_eco_pins $block]
source $::env(FASTROUTE_TCL)
log_cmd global_route -start_incremental

# clock drivers over the fanout limit
# The rounds' leaf buffers for early port registers hang on the upper net that the
# registers were moved to, beside its tree buffers and the third stage's split
# buffers, which took one of port 0's waiting-slot nets to 22 loads. Each such
# driver gets clones on its own input net, each driving at most 8 of the loads, so
# that no load gains a tree stage.
set fanout_limit 8
set clones 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {$driver eq "" || [llength $loads] <= $fanout_limit} {
    continue
  }
  set source [$driver getInst]
  set master [$source getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} {
    utl::error FLW 946 "[$net getName]: [llength $loads] loads behind [$source getName] ([$master getName]), which is no buffer to clone"
  }
  set input [[$source findITerm A] getNet]
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first $size} {$first < [llength $loads]} {incr first $size} {
    incr clones
    set clone [odb::dbInst_create $block $master usrx_clock_clone_$clones]
    set clone_net [odb::dbNet_create $block usrx_clock_clone_net_$clones]
    $clone_net setSigType [$net getSigType]
    [$clone findITerm A] connect $input
    [$clone findITerm X] connect $clone_net
    set sum_x 0
    set sum_y 0
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    foreach entry $group {
      lassign $entry x y iterm
      $iterm disconnect
      $iterm connect $clone_net
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $clone setPlacementStatus PLACED
  }
  utl::info FLW 945 "[$net getName]: [llength $loads] loads behind [$source getName], split over $groups drivers"
}
utl::info FLW 947 "$clones clock driver clones"
global_connect

# setup alone, on sign-off's parasitics
# Each round's hold buffers and its second pass on estimates moved some hundred nets,
# and the extraction of the rerouted layout read about 0.1 ns less than the round's
# estimate, so the rounds left the worst path near -0.04 ns. The repair only sizes
# cells up on the endpoints within the margin, so that no net is made without
# extracted parasitics and only the nets of the resized cells are routed again. Pin
# swaps are left out, since a swapped pin keeps the extracted node of the other
# net, and a first try read 0.03 ns from them that the next extraction did not. The
# footprint may change, since the cells around a resized one keep their places.
set ::env(SETUP_SLACK_MARGIN) $::env(USRX_ECO_SETUP_MARGIN)
set ::env(MATCH_CELL_FOOTPRINT) 0
repair_timing_helper -setup -skip_buffer_removal -skip_buffering -skip_gate_cloning -skip_pin_swap
unset ::env(SETUP_SLACK_MARGIN)
usrx_eco_report
foreach corner $::env(CORNERS) {
  report_checks -path_delay min -corner $corner -group_path_count 10 -format end
}

usrx_eco_finish $block $state_before $pins_before
