# Setup repair after detailed placement
# We repair to 30 ps of margin, which the clock tree's skew and the routed wires take back later.
# Hold waits for the clock tree, since the clocks are still ideal here.
estimate_parasitics -placement
repair_timing_helper -setup -setup_margin 30
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
