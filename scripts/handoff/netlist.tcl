read_db $::env(HANDOFF_ODB)
write_verilog $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST_PG)
