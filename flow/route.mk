# Repair margins, routing and finishing stages of tpf

ROUTE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Timing repair, after the tree and after global route
# Sign-off extracts the routed wires, and on the first routed runs it read up to 8 ps less setup, 12 ps less hold and
# up to 16% more slew on long nets than the global-route estimates that repair works from. The margins cover that
# spread.
export SETUP_SLACK_MARGIN ?= 10
export HOLD_SLACK_MARGIN ?= 15
export SLEW_MARGIN ?= 20
export TNS_END_PERCENT = 100

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
