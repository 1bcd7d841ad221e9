# Timing of a routed level, shared by the route and ECO stages

# Time the routed wires: extract them and read the result at both corners
proc read_routed_parasitics { name } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(OBJECTS_DIR)/$name.spef
  write_spef $spef
  read_scaled_spef $spef
}

# Read a nominal extraction at each corner with sign-off's capacitance scaling
proc read_scaled_spef { spef } {
  if { ![info exists ::capacitance_scale] } {
    source $::env(FLOW_LIB)/parasitics.tcl
  }
  foreach corner $::env(CORNERS) {
    set scale [dict get $::capacitance_scale $corner]
    set scaled $::env(OBJECTS_DIR)/[file rootname [file tail $spef]]_$corner.spef
    exec python3 $::env(FLOW_LIB)/../scripts/scale_spef.py $spef $scaled $scale >@ stdout
    read_spef -corner $corner $scaled
  }
}

# Report setup at the slow corner and hold at both
proc report_routed_timing { label } {
  set figures [list [format "setup WNS %.3f ns" [sta::worst_slack -max -scene slow]] \
    [format "TNS %.3f ns" [sta::total_negative_slack -max -scene slow]]]
  foreach corner $::env(CORNERS) {
    lappend figures [format "hold %s %.3f ns" $corner [sta::worst_slack -min -scene $corner]]
  }
  puts "Routed timing, $label: [join $figures {, }]"
}
