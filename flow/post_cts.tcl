# Port budgets from the built tree
# Port delays count from the registers' mean clock arrival, which exists only now, so the SDC is read
# again before any timing repair. The flow keeps its own SDC_FILE only up to synthesis.
set ::clock_tree_built 1
read_sdc $::env(CLOISTER_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
