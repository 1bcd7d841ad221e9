# Delphinus-MOD after global routing

# Repair once more on the routes as they now stand, to a fifth under each
# slew limit. Detailed routing and the antenna diodes that follow it add load:
# in top-closure-4 two MBIST write-data nets into the pattern SRAMs, which
# the route stage found within the SRAM's 0.5952 ns, read up to 0.6052 ns at
# sign-off after three antenna rounds.
estimate_parasitics -global_routing
set ::env(SLEW_MARGIN) 20
repair_design_helper
unset ::env(SLEW_MARGIN)
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect

# Route every net globally again. The incremental reroute after repair can
# end with an overflow, and a database saved so holds no global routes for
# the next session to time (EST-0005, run top-closure-4); the whole route
# takes half a minute here and cleared every overflow.
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing

# Repair antennas with a margin under the kit's ratios, which detailed
# routing's detours can otherwise push over
repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
