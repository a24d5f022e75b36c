# scan chains by location
source $::env(FLOW_DIR)/scan_stitch.tcl

# port buffers and chain buffers join the supplies
global_connect
