read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
read_liberty $::env(HANDOFF_LIB)
read_verilog $::env(HANDOFF_HARNESS)
link_design usrx_harness

read_sdc $::env(HANDOFF_HARNESS_SDC)
read_sdc $::env(HANDOFF_PORTS_SDC)
source $::env(HANDOFF_PORT_CLOCKS)
source [file join [file dirname [info script]] port_timing.tcl]
handoff_write_port_timing $::env(HANDOFF_TIMING_OUT) $port_clocks
