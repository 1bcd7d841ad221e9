# Port budgets and repair after the tree

# Read the flow constraints again: with the tree built, the port budgets count
# from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

# Keep the spare flops, now sinks of the tree
source $::env(FLOW_LIB)/spares.tcl
keep_spare_flops

# Buffer the ports that the stock port buffering missed, the scan chains' ends
source $::env(FLOW_LIB)/ports.tcl
buffer_bare_ports sg13g2_buf_4
estimate_parasitics -placement
puts "Clock tree: before repair"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# Repair setup and hold at both corners, then legalize the new buffers.
# Setup is repaired to a margin of 0.3 ns: global routes read the long wires
# across the banks and the strip that much slower than placement does.
repair_timing_helper -setup_margin 0.3
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
puts "Clock tree: after repair"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
