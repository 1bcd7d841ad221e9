# Filter lane clock tree and routing

# Clock tree: the port registers behind the window, table and BIST inputs
# hang on a small tree of their own from the root, 0.2 ns ahead of the other
# registers' mean arrival, and the table's clock gate on a chain of its own
# to the same target at its registers (flow/lib/clock.tcl,
# hang_port_registers). Their inputs' hold budget counts from the mean, and
# the tree clocked the window's registers up to 0.35 ns after it (run
# release-5), so that each bit took a hold cell: 156 of the 276 that the
# clock tree step added (record lane-area-9). The other registers south of
# the lowest SRAM row hang on a small tree of their own at the mean: the tree
# builder reached that band through long branches whose routed delay came
# 0.4 to 0.5 ns over its estimate, and sign-off failed port skew (record
# lane-area-10).
export EARLY_PORT_INPUTS = win_* tbl_* bist_*
export SOUTH_BAND_REGISTERS = 1
# The south band's registers hang 0.15 ns ahead of the mean: the window's
# fraction that they hold reaches every tap across the banks, the lane's
# longest paths, while paths into the band had 0.75 ns of setup to spare in
# run release-10
export SOUTH_BAND_LEAD = 0.15

# The flags of the tree builder, as backend.mk and config.mk give them, and
# no dummy loads: they took 1,188 um2 in 129 cells that only balance the
# leaves (record lane-area-9)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 200 \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -buf_list sg13g2_buf_4 \
  -dont_use_dummy_load

# Hold after the tree only to 0.03 ns: its estimate of the clock is not the
# routed one, and the final stage's hold check and ECO repair each endpoint
# on the routed wires to the lane's margin (record lane-area-9)
export HOLD_SLACK_MARGIN = 0.03

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/filter_lane/global_route.tcl

# Setup only at global route, whose clock estimate reads skew that the routes
# do not have: hold repair there took 4,585 um2 (record lane-area-7, attempt
# G), and the final stage repairs hold on the routed wires. The stock
# incremental repair is replaced by the repair in post_global_route.tcl.
export SKIP_INCREMENTAL_REPAIR = 1
export GRT_SETUP_ONLY = 1
