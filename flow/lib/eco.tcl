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
    # A spare flop is kept from sizing and removal, but as a sink of the
    # tree its clock pin may move to the new buffer like any other: the
    # buffer cannot be inserted before a pin of a kept cell (RSZ-3006)
    set kept {}
    foreach pin $pins {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if { [$inst isDoNotTouch] } {
        $inst setDoNotTouch 0
        lappend kept $inst
      }
    }
    insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $x $y] \
      -buffer_name far_clock_buffer_$count -net_name far_clock_net_$count
    foreach inst $kept {
      $inst setDoNotTouch 1
    }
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

# SRAM inputs after the antenna rounds. The SRAM Liberty gives every data,
# address and control input 0.5952 ns of transition at the slow corner (0.476
# at the typical and 0.38 at the fast one, where slews shrink in about the same
# proportion), and its clocks 1 ns. The repair before the antenna rounds judges
# routes that those rounds then reroute and load with diodes: in release 1.1
# the top's worst SRAM input ended at 0.5915 ns at sign-off, and the lane's at
# 0.5725 ns in the flow's extraction with spares in (run release-4). Each round
# here extracts the wires as they stand, buffers at its driver every net that
# breaks a limit or reaches an SRAM input above margin times 0.5952 ns, routes
# those nets again with their antenna rounds, and judges again, until no net is
# left or the rounds run out. Sign-off's extraction read about 2% above the
# flow's (0.5915 against 0.5799 ns in top-closure-7), so a margin of 0.9
# (0.536 ns) leaves the specification's 5% (0.565 ns) at sign-off.
set ::sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set ::sram_input_limit 0.5952

# Worst SRAM input slew at any corner, as a list of slew and pin name
proc worst_sram_input { } {
  set worst [list 0.0 none]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne $::sram_master } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if { $slew > [lindex $worst 0] } {
        set worst [list $slew [get_full_name $pin]]
      }
    }
  }
  return $worst
}

# Nets that break a limit or reach an SRAM signal input above margin times its limit
proc late_sram_nets { margin } {
  set nets [limit_violations]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne $::sram_master } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if { [get_property $pin slew_max] > $margin * $::sram_input_limit } {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Rounds of judging, buffering and routing again, in the router's session,
# since a new session cannot read back some of the router's wires (DRT-1010).
# Returns the number of nets buffered.
proc repair_sram_inputs { margin rounds } {
  set block [ord::get_db_block]
  set total 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    read_routed_parasitics sram_inputs_$round
    set nets [late_sram_nets $margin]
    lassign [worst_sram_input] slew pin
    puts [format "SRAM inputs: round %d, worst %s %.4f ns, %d nets over a limit or over %.2f of 0.5952 ns" \
      $round $pin $slew [dict size $nets] $margin]
    if { [dict size $nets] == 0 } {
      # The extraction drops the router's patches from the database, and a
      # later session then cannot read its wires (DRT-1010): route once more
      detailed_route {*}$::all_args
      return $total
    }
    global_route -start_incremental
    set masters [dict create]
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set touched {}
    dict for {name net} $nets {
      set driver [net_driver $net]
      if { $driver eq "NULL" } {
        puts "SRAM inputs: $name has no cell driver, left as it is"
        continue
      }
      lassign [$driver getAvgXY] found x y
      incr total
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $name] \
        -location [list [dbu_to_um $x] [dbu_to_um $y]] \
        -buffer_name sram_input_buffer_$total -net_name sram_input_net_$total
      lappend touched $name sram_input_net_$total
      puts [format "SRAM inputs: %s buffered at (%.2f, %.2f)" $name [dbu_to_um $x] [dbu_to_um $y]]
    }
    # Legalize only the new buffers, then route their nets again
    set held {}
    foreach inst [$block getInsts] {
      if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]] } {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
    foreach name [lsort -unique $touched] {
      set net [$block findNet $name]
      if { $net ne "NULL" && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route {*}$::all_args
    for { set antenna 1 } { $antenna <= 3 } { incr antenna } {
      if { ![repair_antennas] } {
        break
      }
      puts "SRAM inputs: round $round, antenna round $antenna"
      detailed_route {*}$::all_args
    }
    check_antennas
  }
  read_routed_parasitics sram_inputs_last
  lassign [worst_sram_input] slew pin
  puts [format "SRAM inputs: after %d rounds, worst %s %.4f ns, %d nets still over" \
    $rounds $pin $slew [dict size [late_sram_nets $margin]]]
  detailed_route {*}$::all_args
  return $total
}
