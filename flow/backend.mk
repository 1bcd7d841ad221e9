# Clock tree, routing and finishing, shared by both levels

# Clock tree
# The kit's fanout limit of 8 binds the tree's leaves too, and the root needs
# a buffer distance to stay within it.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(FLOW_LIB)/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/$(DESIGN_NAME)/clock.tcl

# Port budgets follow the tree, so the flow constraints are read again after it
# and repair waits until then. Hold is repaired to 0.1 ns at both steps: the first
# closure run lost 0.06 ns of hold from global to detailed routing. The lane
# sets its own (flow/filter_lane/backend.mk).
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC = $(PROJECT_DIR)/constraints/$(DESIGN_NAME)/flow.sdc
export HOLD_SLACK_MARGIN = 0.1

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/post_global_route.tcl
export SKIP_ANTENNA_REPAIR = 1
export ANTENNA_RATIO_MARGIN = 20

# Route the most critical tenth of the nets first, so that the lanes' fan-outs
# from the port band cross the banks on TopMetal1 instead of taking the long
# way round
export GLOBAL_ROUTE_ARGS = -critical_nets_percentage 10 -congestion_iterations 60 \
  -congestion_report_iter_step 5 -verbose

# Detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export POST_DETAIL_ROUTE_TCL = $(FLOW_LIB)/post_detail_route.tcl

# Fill cells only: the kit's decap cells break Metal1 spacing
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Final report: sign-off measures the drop from the real supply taps
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

include $(PROJECT_DIR)/flow/$(DESIGN_NAME)/backend.mk

# ECO on the routed level: the buffer that takes over a long net from its driver
export ECO_BUFFER = sg13g2_buf_8
