# Tie cells shared by neighbouring tied pins, where the level's configuration
# asks for it (TIE_SHARE: pins per tie cell, bin size in um, SRAM pins per tie
# cell); otherwise the flow's one tie cell for each pin stands
source $::env(FLOW_LIB)/ties.tcl
if { [info exists ::env(TIE_SHARE)] && $::env(TIE_SHARE) ne "" } {
  share_tie_cells {*}$::env(TIE_SHARE)
}

# Scan chains

# Stitch by global placement, so each chain runs through one region
stitch_scan_chains $::scan_domains 800

# Spare cells, after the chains and the shared ties, so that they join neither
source $::env(FLOW_LIB)/spares.tcl
place_spares $::env(SPARE_BUDGET) $::env(SPARE_FULL) $::env(SPARE_CLOCK)
estimate_parasitics -placement

# Put the cells that placement added on the supplies
global_connect
