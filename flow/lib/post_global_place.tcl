# Tie cells: one for up to eight neighbouring tied pins, within bins of 200 um,
# in place of one for each pin
source $::env(FLOW_LIB)/ties.tcl
share_tie_cells 8 200

# Scan chains

# Stitch by global placement, so each chain runs through one region
stitch_scan_chains $::scan_domains 800
estimate_parasitics -placement

# Put the cells that placement added on the supplies
global_connect
