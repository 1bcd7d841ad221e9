# Tie cells shared by neighbouring pins
#
# The flow's tie repair gives every tied pin a tie cell of its own, so that a
# register without a reset costs a tie cell on its RESET_B pin. After global
# placement, share_tie_cells gathers the pins that tie cells of one master hold,
# by square bins of bin_um, and lets one tie cell hold up to max_fanout pins of
# a bin. Pins are binned by their own positions. Pins of a macro (an SRAM) are
# gathered apart from the cells' pins, and one tie cell holds at most
# macro_fanout of them. In run lane-area-5 the SRAM pins were binned by the
# SRAM's origin, so that eight bit-mask pins on the SRAM's far edge shared a
# tie cell at its corner, about 300 um away, and reached a transition of
# 0.665 ns against the SRAM Liberty's 0.5952. The kept cell moves to the centre
# of its pins; detailed placement then legalises it. The logic is unchanged:
# every pin stays on the same constant.

proc share_tie_cells { max_fanout bin_um macro_fanout } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr { round($bin_um * $dbu) }]
  set removed 0
  set kept 0
  foreach master_name {sg13g2_tiehi sg13g2_tielo} {
    set bins [dict create]
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] ne $master_name } { continue }
      set outputs {}
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } { lappend outputs $iterm }
      }
      # Only a tie cell that holds exactly one pin on exactly one output is merged
      if { [llength $outputs] != 1 } { continue }
      set net [[lindex $outputs 0] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if { [$iterm getInst] ne $inst } { lappend loads $iterm }
      }
      if { [llength $loads] != 1 || [llength [$net getBTerms]] != 0 } { continue }
      set load [lindex $loads 0]
      # The pin's own position: a macro's origin can lie hundreds of microns
      # from its pins
      lassign [$load getAvgXY] found x y
      if { !$found } { lassign [[$load getInst] getLocation] x y }
      set kind [expr { [[[$load getInst] getMaster] isBlock] ? "macro" : "cell" }]
      set key "$kind,[expr { $x / $bin }],[expr { $y / $bin }]"
      dict lappend bins $key [list $inst [lindex $outputs 0] $load $x $y]
    }
    dict for {key members} $bins {
      set limit [expr { [string match "macro,*" $key] ? $macro_fanout : $max_fanout }]
      set members [lsort -integer -index 3 $members]
      for {set at 0} {$at < [llength $members]} {incr at $limit} {
        set group [lrange $members $at [expr { $at + $limit - 1 }]]
        lassign [lindex $group 0] keep keep_term
        set keep_net [$keep_term getNet]
        set sx 0
        set sy 0
        foreach member $group {
          lassign $member inst term load x y
          set sx [expr { $sx + $x }]
          set sy [expr { $sy + $y }]
          if { $inst eq $keep } { continue }
          set old_net [$term getNet]
          $load disconnect
          $load connect $keep_net
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $old_net
          incr removed
        }
        set n [llength $group]
        $keep setLocation [expr { $sx / $n }] [expr { $sy / $n }]
        incr kept
      }
    }
  }
  puts "share_tie_cells: $kept tie cells hold the pins of [expr { $kept + $removed }], $removed removed"
  return $removed
}
