# Port budgets follow the mean clock arrival, so the constraints are read again on the built tree.
set ::clock_tree_built 1
source $::env(USRX_FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# slack after the repair on the built tree
report_worst_slack -max
report_worst_slack -min
report_tns
