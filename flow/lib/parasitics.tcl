# Wire parasitics by corner

# Scale the kit's wire capacitance as sign-off's extraction does: 1.12 times
# at the slow corner, where setup, slew and capacitance are judged, and 0.88
# times at the fast corner, where hold is judged
set ::capacitance_scale {slow 1.12 fast 0.88 typ 1.0}

set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file
foreach corner $::env(CORNERS) {
  set scale [dict get $::capacitance_scale $corner]
  foreach line $rc_lines {
    if { ![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command words] } {
      continue
    }
    set scaled {}
    set next_is_capacitance 0
    foreach word $words {
      if { $next_is_capacitance } {
        set word [expr { $word * $scale }]
      }
      set next_is_capacitance [expr { $word eq "-capacitance" }]
      lappend scaled $word
    }
    $command {*}$scaled -corner $corner
  }
}
