# Antenna diodes beside the SRAMs' inputs
#
# The kit's antenna deck counts a net's driver as protecting a gate on any
# layer, while in the wafer a driver protects a gate only once metal of that
# layer or a lower one joins them. The router may reach an SRAM pin from a
# higher layer than the one that joins the driver, so that the metal on the
# SRAM's side charges the SRAM's input gates alone; the SRAM's own wire from
# its pin to those gates adds to the ratio, and the flow's antenna check
# (check_antennas) sees neither. A diode beside the pin, on the SRAM's side of
# any route, protects the pin on every layer. sram_input_diodes places one
# sg13g2_antennanp beside each input pin of each SRAM whose net has a driver
# that is not a tie cell, just outside the macro on the pin's edge, so that
# detailed placement puts it in the first free site outside the macro's
# keep-out. A net that only tie cells drive is left out: the flow shares a tie
# cell only among pins within one bin beside them (flow/lib/ties.tcl), so its
# diffusion already lies beside the pins. The caller legalizes the diodes.
# Returns the new cells.
proc sram_input_diodes { block prefix } {
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$diode getWidth]
  set height [$diode getHeight]
  set made {}
  set tied 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist" } {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} } {
        continue
      }
      set driven 0
      if { [llength [$net getBTerms]] > 0 } {
        set driven 1
      }
      foreach other [$net getITerms] {
        if { [$other isOutputSignal]
             && [[[$other getInst] getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo} } {
          set driven 1
        }
      }
      if { !$driven } {
        incr tied
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        error "sram_input_diodes: [$inst getName]/[[$iterm getMTerm] getName] has no pin shape"
      }
      # Just outside the edge nearest the pin
      set distance [dict create south [expr { $y - [$box yMin] }] north [expr { [$box yMax] - $y }] \
        west [expr { $x - [$box xMin] }] east [expr { [$box xMax] - $x }]]
      switch [lindex [lsort -stride 2 -index 1 -integer $distance] 0] {
        south { set place [list [expr { $x - $width / 2 }] [expr { [$box yMin] - $height }]] }
        north { set place [list [expr { $x - $width / 2 }] [$box yMax]] }
        west { set place [list [expr { [$box xMin] - $width }] [expr { $y - $height / 2 }]] }
        east { set place [list [$box xMax] [expr { $y - $height / 2 }]] }
      }
      set cell [odb::dbInst_create $block $diode "${prefix}[llength $made]"]
      $cell setLocation {*}$place
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      lappend made $cell
    }
  }
  puts "Antennas: [llength $made] diodes beside the SRAMs' inputs, $tied inputs held by tie cells left out"
  return $made
}
