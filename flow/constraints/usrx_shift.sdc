# clk
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# pclk
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Shift opens every clock gate through its test enable, bypasses the reset
# synchronizers and selects the scan inputs of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# scan chains: chain 0 on pclk, chains 1 to 15 on clk
set_input_delay {*}$clk_outside -max 10.0 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$pclk_outside -max 10.0 [get_ports {scan_in[0]}]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$pclk_outside -max 10.0 [get_ports {scan_out[0]}]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports {scan_out[0]}]
foreach chain {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  set_input_delay {*}$clk_outside -max 10.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$clk_outside -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clk_outside -max 10.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clk_outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# functional ports keep their functional budgets
set_input_delay {*}$clk_outside -max 3.4 [get_ports phy*]
set_input_delay {*}$clk_outside -min 0.0 [get_ports phy*]
set_input_delay {*}$clk_outside -max 3.8 [get_ports -filter "direction == input" bwmap_*]
set_input_delay {*}$clk_outside -min 0.0 [get_ports -filter "direction == input" bwmap_*]
set_output_delay {*}$clk_outside -max 3.8 [get_ports -filter "direction == output" bwmap_*]
set_output_delay {*}$clk_outside -min 0.0 [get_ports -filter "direction == output" bwmap_*]
set_output_delay {*}$clk_outside -max 4.3 [get_ports gem*]
set_output_delay {*}$clk_outside -min 0.0 [get_ports gem*]
set_input_delay {*}$clk_outside -max 4.3 [get_ports -filter "direction == input" dba*]
set_input_delay {*}$clk_outside -min 0.0 [get_ports -filter "direction == input" dba*]
set_output_delay {*}$clk_outside -max 4.3 [get_ports -filter "direction == output" dba*]
set_output_delay {*}$clk_outside -min 0.0 [get_ports -filter "direction == output" dba*]
set_input_delay {*}$pclk_outside -max 9.0 [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports -filter "direction == input" apb_*]
set_output_delay {*}$pclk_outside -max 9.0 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports -filter "direction == output" apb_*]

# The request, acknowledge and ready synchronizers carry every pclk/clk crossing,
# and keep their functional bound in shift.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# no hold relation exists between the two clocks' crossing paths
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# same bound for the crossings back to pclk
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# no hold relation exists between the two clocks' crossing paths
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# With the synchronizers bypassed the resets reach every flop directly.
# Their assertion is bounded like a crossing and has no hold relation to either clock.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# no hold relation for the asynchronous assertion
set_false_path -hold -from [get_ports {rst_n presetn}]
