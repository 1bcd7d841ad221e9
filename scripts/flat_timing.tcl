# Flat timing of the top with its lanes

set lanes $::env(FLAT_LANES)

# Read the corner's cells and both netlists
foreach liberty $::env(FLAT_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design delphinus_mod
puts "FLAT linked [llength [get_cells -hierarchical *]] instances"

# Read the parasitics of the top and of each lane instance
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  puts "FLAT read top parasitics $::env(FLAT_TOP_SPEF)"
}
if {$::env(FLAT_LANE_SPEF) ne ""} {
  foreach lane $lanes {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
  }
  puts "FLAT read lane parasitics $::env(FLAT_LANE_SPEF) for $lanes"
}

# Constrain as the top's functional mode
# The clocks are propagated only through a built tree, as the SDC's budgets expect.
set ::clock_tree_built $::env(FLAT_PROPAGATED)
read_sdc $::env(FLAT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# List every driver without parasitics, with the net that it drives
if {$::env(FLAT_TOP_SPEF) ne "" || $::env(FLAT_LANE_SPEF) ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set section none
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
      puts $line
      continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
      puts $line
      continue
    }
    set pin [sta::find_pin $name]
    if {$section ne "unannotated"} {
      puts "ANNOTATION partial $name"
      continue
    }
    if {$pin eq "NULL" || $pin eq ""} {
      puts "ANNOTATION unknown $name"
      continue
    }

    # Take a port's net from its terminal, since the port pin itself has none
    if {[$pin is_top_level_port]} {
      set net [[$pin term] net]
    } else {
      set net [$pin net]
    }
    if {$net eq "NULL" || $net eq ""} {
      puts "ANNOTATION unconnected $name"
    } else {
      puts "ANNOTATION missing $name [get_full_name $net]"
    }
  }

  # Name the lane pins that the top leaves open, whose SPEF port nodes have nothing to join
  foreach lane $lanes {
    foreach pin [get_pins $lane/*] {
      if {[$pin net] eq "NULL" || [$pin net] eq ""} {
        puts "OPEN [get_full_name $pin]"
      }
    }
  }
}

# Report slack over the whole hierarchy
foreach {side name} {max setup min hold} {
  puts "FIGURE ${name}_wns_ns [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]"
  puts "FIGURE ${name}_tns_ns [format %.4f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]"
}

# Report the worst path through each lane port, over the four lanes
set ports {}
foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    regsub {^.*/(\w+)(\[\d+\])?$} [get_full_name $pin] {\1} port
    dict lappend ports $port $pin
  }
}
set crossing [concat {*}[dict values $ports]]
foreach {side name} {max setup min hold} {
  dict for {port pins} $ports {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1] {
      if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
        set worst $path_end
      }
    }
    if {$worst eq ""} {
      puts "CROSSING $name $port none"
      continue
    }
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    puts [format "CROSSING %s %s %.4f %s %s" $name $port [get_property $worst slack] $start $end]
  }
  puts "FLAT worst $name path across a lane boundary"
  report_checks -path_delay $side -through $crossing -format full_clock -digits 3
}
puts "FLAT DONE"
