# Clock tree, routing and finishing stages of tpf

ROUTE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Clock tree
# One LVT buffer size for every level. At the slow corner this gave a mean insertion delay of about 390 ps and a
# spread of 40 ps between registers, against 475 and 60 ps with the RVT buffer. Each clock gate drives about 44
# flops, so leaf clusters of up to 30 sinks and no dummy loads take 261 um2 of buffers, where the defaults took
# 414 um2 and piled them up around the branch points, for a few ps more spread.
# The double-spaced rule on the root nets made global route send some of them hundreds of microns round, so the
# tree is built without it.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -sink_clustering_size 30 -dont_use_dummy_load -apply_ndr none
export PRE_CTS_TCL = $(ROUTE_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(ROUTE_DIR)/post_cts.tcl
# post_cts.tcl repairs once the constraints are read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1

# Timing repair, after the tree and after global route
# Sign-off extracts the routed wires, and on the first routed runs it read up to 8 ps less setup, 12 ps less hold and
# up to 16% more slew on long nets than the global-route estimates that repair works from. The margins cover that
# spread.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15
export SLEW_MARGIN = 20
export TNS_END_PERCENT = 100

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
