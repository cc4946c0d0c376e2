# Clock tree
# CTS_ARGS replaces the flow's own arguments, so clustering and clock net repair are named again. The
# tree is SLVT, which took 75 ps off the insertion delay, and takes our trunk rule once it is built.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
	-root_buf BUFx24_ASAP7_75t_SL -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl

# Clock layers
# Global routing keeps the tree's nets on M6 and M7, the layers that cts.tcl gives the tree builder, but
# only those without a register pin: leaf nets route as signals. On the same tree, global routes on M6
# and M7 gave a mean insertion 15 ps lower than on M4 to M7.
export MIN_CLK_ROUTING_LAYER = M6

# Repair after the tree and at global route, at both corners
# The margins cover the step from estimated to extracted wires.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# The port delays refer to a register's clock pin once the tree is built, and scan_en gates the clock
# ahead of it in every ICG, so the flow's metrics reports would not end.
export SKIP_REPORT_METRICS = 1
