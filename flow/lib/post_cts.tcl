# Timing repair after the clock tree

source $::env(FLOW_LIB)/clock_fanout.tcl
split_clock_fanout 8
global_connect

# Port budgets count from the registers' mean clock arrival, which exists only now, so the SDC is read
# again before repair. SDC_FILE is gone by this stage and FLOW_SDC names the same file.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
