# Filter lane after global placement

# Free the symbol registers that anchors.tcl held for global placement
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst findITerm CLK] ne "NULL" && [$inst getPlacementStatus] eq "FIRM"
       && [regexp {^u_band_[ab]\.g_tap\\?\[\d\\?\]\.u_tap_[iq]\.symbol_} [$inst getName]] } {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
puts "Anchors: $freed symbol registers freed"

source $::env(FLOW_LIB)/post_global_place.tcl
