# CLOCK TREE
# The cells' fanout limit of 8 binds the tree as well, so no leaf cluster may
# hold more sinks. No distance between the tree's buffers is given: at 100 um
# the builder spaced them 151 um apart on long branches, which made the
# latest subtree 3.65 ns deep and cost 1,547 balancing cells; left to pick
# its own spacing it built the same subtrees within 2.67 ns. Timing repair
# waits for the constraints to be read again on the built tree
# (CONSTRAINTS_SDC, since the stage drops SDC_FILE), and hold is then
# repaired in the test modes as well.
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = $(FLOW_DIR)/clock_root.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export MODE_SDC_FILES ?= $(PROJECT_DIR)/constraints/galah_shift.sdc $(PROJECT_DIR)/constraints/galah_bist.sdc
export HOLD_SLACK_MARGIN = 0.1

# GLOBAL ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# DETAILED ROUTING
# A clock net that the router took far round its pins stops the flow here.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_check.tcl
