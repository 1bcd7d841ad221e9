# Repair on routed wires

# Nets whose driver or loads break a slew or capacitance limit at any corner
proc limit_violations { } {
  with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -violators -digits 3
  }
  set nets [dict create]
  foreach line [split $report "\n"] {
    if { ![string match "*(VIOLATED)*" $line] } {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if { [llength $pin] == 0 } {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" } {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# Register clock pins over a slew, grouped by the net that drives them
proc slow_clock_pins { limit } {
  set groups [dict create]
  foreach pin [all_registers -clock_pins] {
    if { [get_property $pin slew_max] > $limit } {
      dict lappend groups [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
    }
  }
  return $groups
}

# The cell output that drives a net, or NULL for a port or a macro
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock] } {
      return $iterm
    }
  }
  return NULL
}

# Buffer each net over a limit at its driver, so that a strong buffer drives
# the long wire; returns the names of the nets split
proc buffer_long_nets { nets buffer } {
  set touched {}
  set count 0
  dict for {name net} $nets {
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      puts "Repair: $name has no cell driver, left as it is"
      continue
    }
    lassign [$driver getAvgXY] found x y
    incr count
    insert_buffer -buffer_cell $buffer -net [get_nets $name] \
      -location [list [dbu_to_um $x] [dbu_to_um $y]] \
      -buffer_name long_net_buffer_$count -net_name long_net_$count
    lappend touched $name long_net_$count
    puts [format "Repair: %s buffered at (%.2f, %.2f)" $name [dbu_to_um $x] [dbu_to_um $y]]
  }
  return $touched
}

# Give each group of far clock pins a buffer of its own at their centre;
# returns the names of the nets split
proc buffer_far_clock_pins { groups buffer } {
  set touched {}
  set count 0
  dict for {name pins} $groups {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      set x [expr { $x + [dbu_to_um $pin_x] / [llength $pins] }]
      set y [expr { $y + [dbu_to_um $pin_y] / [llength $pins] }]
    }
    incr count
    insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $x $y] \
      -buffer_name far_clock_buffer_$count -net_name far_clock_net_$count
    lappend touched $name far_clock_net_$count
    puts [format "Repair: %d clock pins of %s moved to a buffer at (%.2f, %.2f)" \
      [llength $pins] $name $x $y]
  }
  return $touched
}

# Nets on the paths with less than slack_max ns of setup slack whose wires
# load their driver with more than min_cap pF: a weak cell then drives a long
# routed wire, which repair before routing judged on a shorter global route.
# Several paths an endpoint, so that a net behind the worst one is seen too.
proc loaded_nets_on_failing_paths { slack_max min_cap } {
  # The helper evaluates its body in its own frame: pass the values in
  with_output_to_variable report [list report_checks -path_delay max \
    -group_path_count 1000 -endpoint_path_count 10 -slack_max $slack_max \
    -fields {cap slew} -digits 4]
  if { [string first "Startpoint" $report] < 0 && $slack_max > [sta::worst_slack -max] } {
    error "Repair: no path report below $slack_max ns of slack"
  }
  set nets [dict create]
  foreach line [split $report "\n"] {
    if { ![regexp {^\s+([0-9.]+)\s+[0-9.]+\s+[0-9.]+\s+[0-9.]+ [v^] (\S+) \((\S+)\)$} \
           $line -> cap pin_name cell] } {
      continue
    }
    if { $cap <= $min_cap } {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if { [llength $pin] == 0 } {
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    if { [[[$db_pin getInst] getMaster] isBlock] } {
      continue
    }
    set net [$db_pin getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" } {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}
