# clk
create_clock -name clk -period 8.51 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# pclk
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# The flow leaves test_mode and scan_en free so that shift paths get hold repair.
# Sign-off holds them at 0 here, the functional setting.
if {![info exists ::usrx_test_pins_free]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [concat [all_inputs] [all_outputs]]
set_load 0.020 [get_ports {gem* dba*}]

# edges
# A 1x gate passes on about a fifth of its input edge, and the SRAM inputs take
# 0.595 ns at slow, so no net may hand a gate an edge longer than 1.0 ns.
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# PHY
set_input_delay {*}$clk_outside -max 3.4 [get_ports phy*]
set_input_delay {*}$clk_outside -min 0.0 [get_ports phy*]

# bandwidth map
set_input_delay {*}$clk_outside -max 3.8 [get_ports -filter "direction == input" bwmap_*]
set_input_delay {*}$clk_outside -min 0.0 [get_ports -filter "direction == input" bwmap_*]
set_output_delay {*}$clk_outside -max 3.8 [get_ports -filter "direction == output" bwmap_*]
set_output_delay {*}$clk_outside -min 0.0 [get_ports -filter "direction == output" bwmap_*]

# GEM
set_output_delay {*}$clk_outside -max 4.3 [get_ports gem*]
set_output_delay {*}$clk_outside -min 0.0 [get_ports gem*]

# DBA
set_input_delay {*}$clk_outside -max 4.3 [get_ports -filter "direction == input" dba*]
set_input_delay {*}$clk_outside -min 0.0 [get_ports -filter "direction == input" dba*]
set_output_delay {*}$clk_outside -max 4.3 [get_ports -filter "direction == output" dba*]
set_output_delay {*}$clk_outside -min 0.0 [get_ports -filter "direction == output" dba*]

# APB
set_input_delay {*}$pclk_outside -max 9.0 [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports -filter "direction == input" apb_*]
set_output_delay {*}$pclk_outside -max 9.0 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports -filter "direction == output" apb_*]

# scan ports
# Chain 0 holds the pclk flip-flops and chains 1 to 15 the clk ones. The ports are
# timed at half a clk period in every functional setting, as in the flow, so that
# each chain link keeps its check without an exception.
set_input_delay {*}$pclk_outside -max 4.0 [get_ports {scan_in[0]}]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$pclk_outside -max 4.0 [get_ports {scan_out[0]}]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports {scan_out[0]}]
foreach chain {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  set_input_delay {*}$clk_outside -max 4.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$clk_outside -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clk_outside -max 4.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clk_outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# test_mode and scan_en are static in every mode, so the flow gives their trees the whole period
if {[info exists ::usrx_test_pins_free]} {
  set_input_delay {*}$clk_outside 0.0 [get_ports {test_mode scan_en}]
}

# The request, acknowledge and ready synchronizers carry every pclk/clk crossing.
# Each is bounded to one clk period so that a handshake settles within its two stages.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# no hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# same bound for the crossings back to pclk
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# no hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# The resets are asserted asynchronously and released through usrx_reset_sync.
# Their assertion is bounded like a crossing and has no hold relation to either clock.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# no hold relation for the asynchronous assertion
set_false_path -hold -from [get_ports {rst_n presetn}]
