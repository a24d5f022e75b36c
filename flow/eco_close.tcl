source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/eco_common.tcl
set block [usrx_eco_open]

log_cmd remove_fillers
set state_before [usrx_eco_state $block]
set pins_before [usrx_eco_pins $block]
source $::env(FASTROUTE_TCL)
log_cmd global_route -start_incremental

# setup alone, on sign-off's parasitics
# Each round's hold buffers and its second pass on estimates moved some hundred nets,
# and the extraction of the rerouted layout read about 0.1 ns less than the round's
# estimate, so the rounds left the worst path near -0.04 ns. This stage only sizes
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
