# Clock tree stage of tpf

CLOCK_TREE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Clock tree
# One LVT buffer size for every level. At the slow corner this gave a mean insertion delay of about 390 ps and a
# spread of 40 ps between registers, against 475 and 60 ps with the RVT buffer. Each clock gate drives about 44
# flops, so leaf clusters of up to 30 sinks and no dummy loads take 261 um2 of buffers, where the defaults took
# 414 um2 and piled them up around the branch points, for a few ps more spread.
# The double-spaced rule on the root nets made global route send some of them hundreds of microns round, so the
# tree is built without it.
# Leaves held to 20 um across made the tree above them uneven (82 ps of skew at the slow corner after the tree,
# against 53 ps with the builder's own diameter), so the builder picks the register leaves' diameter again.
# The clock gates hang on a tree of their own, whose leaves by default reach four gates up to 84 um apart. Those
# long wires gained 28 ps once routed in the congested west leg, so that tree's leaves are held to 8 gates within
# 30 um. post_cts.tcl balances the leaves against each other and drives the root from a buffer at the clock pin.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -sink_clustering_size 30 -macro_clustering_size 8 -macro_clustering_max_diameter 30 -dont_use_dummy_load -apply_ndr none
export PRE_CTS_TCL = $(CLOCK_TREE_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(CLOCK_TREE_DIR)/post_cts.tcl
# post_cts.tcl repairs once the constraints are read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
