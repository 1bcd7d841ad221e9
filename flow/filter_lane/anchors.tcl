# Filter lane anchors for global placement

# Anchor the symbol registers of each tap of band A in the band, over the
# SRAM slice that holds the tap's coefficients. Left free, the placer drew them
# and half of each multiplier down to the window registers in the port band,
# and the product paths crossed bank I0 up to four times (setup -0.574 ns
# routed). Band B is left free: anchored there, over its slices or with the
# held registers in the east column, the band's wires across banks Q0 and I1,
# where Metal4 is closed, overflowed global routing (1,633 and over 700).
# The registers are freed after global placement.
set block [ord::get_db_block]
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set keep_out 7.56
set depth 40.0

# Find the centre of each tap's 16 output bits along its bank's pin edge
set slices [dict create]
foreach {band rail bank} {a i u_bank_i0 a q u_bank_q0} {
  set macro [find_macro $sram *$bank*]
  set box [$macro getBBox]
  if { $rail eq "i" } {
    set y [expr { [dbu_to_um [$box yMax]] + $keep_out + $depth }]
  } else {
    set y [expr { [dbu_to_um [$box yMin]] - $keep_out - $depth }]
  }
  for { set tap 0 } { $tap < 4 } { incr tap } {
    set x 0.0
    for { set bit [expr { 16 * $tap }] } { $bit < 16 * $tap + 16 } { incr bit } {
      lassign [[$macro findITerm "A_DOUT\[$bit\]"] getAvgXY] found pin_x pin_y
      set x [expr { $x + [dbu_to_um $pin_x] / 16.0 }]
    }
    dict set slices $band$rail$tap [list $x $y]
  }
}

# Spread each register over its own spot, the held row below the aligned row
set anchored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst findITerm CLK] eq "NULL" || ![regexp \
      {^u_band_(a)\.g_tap\\?\[(\d)\\?\]\.u_tap_([iq])\.symbol_(held|aligned)\\?\[(\d)} \
      $name -> band tap rail stage bit] } {
    continue
  }
  lassign [dict get $slices $band$rail$tap] x y
  set x [expr { $x + ($bit - 3.5) * 6.0 }]
  set y [expr { $y + ($stage eq "aligned" ? $keep_out : 0.0) }]
  $inst setLocation [um_to_dbu $x] [um_to_dbu $y]
  $inst setPlacementStatus FIRM
  incr anchored
}
if { $anchored == 0 } {
  utl::error FLW 932 "Anchors: no symbol register of a tap found."
}
puts "Anchors: $anchored symbol registers of band A anchored over their SRAM slices"
