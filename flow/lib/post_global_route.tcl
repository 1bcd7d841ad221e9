# Repair and antennas after global routing

# With GRT_SETUP_ONLY (the lane), hold is not repaired at global route,
# whose clock estimate reads skew that the routes do not have; the final
# stage's hold check and ECO repair hold on the routed wires. The stock
# incremental repair is then skipped, and its two rounds run here for
# slew, capacitance and setup only.
set hold_here [expr { ![info exists ::env(GRT_SETUP_ONLY)] || !$::env(GRT_SETUP_ONLY) }]
if { !$hold_here } {
  estimate_parasitics -global_routing
  repair_design_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  repair_timing_helper -setup
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}

# Repair once more on the routes as they now stand: the incremental reroute
# after the stock repair lengthens some nets across the banks and the strip
estimate_parasitics -global_routing
repair_design_helper
if { $hold_here } {
  repair_timing_helper
} else {
  repair_timing_helper -setup
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect

# Repair antennas with a margin under the kit's ratios, which detailed
# routing's detours can otherwise push over
repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
