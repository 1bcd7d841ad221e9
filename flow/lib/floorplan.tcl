# Floorplan helpers

proc um_to_dbu { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc dbu_to_um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# Core outline in um: x0 y0 x1 y1
proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [dbu_to_um [$core xMin]] [dbu_to_um [$core yMin]] \
    [dbu_to_um [$core xMax]] [dbu_to_um [$core yMax]]]
}

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [dbu_to_um [$die xMin]] [dbu_to_um [$die yMin]] \
    [dbu_to_um [$die xMax]] [dbu_to_um [$die yMax]]]
}

# Round down onto a grid that starts at origin
proc snap { value origin pitch } {
  return [expr { $origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch }]
}

# Ports whose names match a pattern, buses in bit order
proc ports_matching { pattern } {
  set keyed {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} || ![string match $pattern $name] } {
      continue
    }
    set bit 0
    regexp {\[(\d+)\]$} $name -> bit
    lappend keyed [list [regsub {\[\d+\]$} $name ""] $bit $name]
  }
  set names {}
  foreach item [lsort -index 0 [lsort -integer -index 1 $keyed]] {
    lappend names [lindex $item 2]
  }
  if { $names eq "" } {
    utl::error FLW 920 "Floorplan: no port matches $pattern."
  }
  return $names
}

# Place ports in a row along one die edge, from start in steps of pitch (um).
# South and north rows run west to east, west and east rows south to north.
# Returns the coordinate after the last pin.
proc place_pin_row { patterns edge start pitch } {
  lassign [die_box] x0 y0 x1 y1
  set position $start
  foreach pattern $patterns {
    foreach port [ports_matching $pattern] {
      switch $edge {
        south { set location [list $position $y0]; set layer Metal2; set size {0.20 1.00} }
        north { set location [list $position $y1]; set layer Metal2; set size {0.20 1.00} }
        west { set location [list $x0 $position]; set layer Metal3; set size {1.00 0.20} }
        east { set location [list $x1 $position]; set layer Metal3; set size {1.00 0.20} }
      }
      place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
        -force_to_die_boundary
      set position [expr { $position + $pitch }]
    }
  }
  return $position
}

# The one macro whose master and instance name match
proc find_macro { master pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 921 "Floorplan: [llength $found] instances of $master match $pattern."
  }
  return [lindex $found 0]
}

# Fix a macro with its lower-left corner at x y (um), on the core's site grid
proc place_macro_at { inst x y orient } {
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  lassign [core_box] core_x0 core_y0
  set x [snap $x $core_x0 [dbu_to_um [$site getWidth]]]
  set y [snap $y $core_y0 [dbu_to_um [$site getHeight]]]
  $inst setOrient $orient
  $inst setLocation [um_to_dbu $x] [um_to_dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Floorplan: %s %s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] $orient \
    [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] [dbu_to_um [$box xMax]] [dbu_to_um [$box yMax]]]
}

# Edge of a placed macro that most of its signal pins lie on
proc pin_edge { inst } {
  set box [$inst getBBox]
  set count [dict create south 0 north 0 west 0 east 0]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      continue
    }
    set distance [dict create south [expr { $y - [$box yMin] }] north [expr { [$box yMax] - $y }] \
      west [expr { $x - [$box xMin] }] east [expr { [$box xMax] - $x }]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    dict incr count $nearest
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
}

# Keep standard cells a halo away from a macro (um), wider along its pins,
# and inside the core
proc keep_out_macro { inst pin_halo side_halo } {
  set edge [pin_edge $inst]
  set halo [dict create south $side_halo north $side_halo west $side_halo east $side_halo]
  dict set halo $edge $pin_halo
  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr { max([$core xMin], [$box xMin] - [um_to_dbu [dict get $halo west]]) }] \
    [expr { max([$core yMin], [$box yMin] - [um_to_dbu [dict get $halo south]]) }] \
    [expr { min([$core xMax], [$box xMax] + [um_to_dbu [dict get $halo east]]) }] \
    [expr { min([$core yMax], [$box yMax] + [um_to_dbu [dict get $halo north]]) }]
  puts "Floorplan: [$inst getName] keeps cells out, $pin_halo um on its $edge pin edge, $side_halo um elsewhere"
}

# Keep standard cells out of a box (um)
proc block_cells { x0 y0 x1 y1 } {
  odb::dbBlockage_create [ord::get_db_block] [um_to_dbu $x0] [um_to_dbu $y0] \
    [um_to_dbu $x1] [um_to_dbu $y1]
}

# Standard cell area (um2) in the input cones of the registers whose names
# match each pattern, a gate counting for the first cone that reaches it;
# the rest counts under "other"
proc cone_areas { patterns } {
  set block [ord::get_db_block]
  set owner [dict create]
  set queue {}
  foreach pattern $patterns {
    foreach inst [$block getInsts] {
      if { [$inst findITerm CLK] ne "NULL" && [string match $pattern [$inst getName]]
           && ![dict exists $owner $inst] } {
        dict set owner $inst $pattern
        lappend queue $inst
      }
    }
  }

  # Walk back from each register through the gates that feed it
  for { set next 0 } { $next < [llength $queue] } { incr next } {
    set inst [lindex $queue $next]
    set group [dict get $owner $inst]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        set source [$driver getInst]
        if { [$driver isOutputSignal] && ![dict exists $owner $source]
             && [$source findITerm CLK] eq "NULL" && ![[$source getMaster] isBlock] } {
          dict set owner $source $group
          lappend queue $source
        }
      }
    }
  }

  set areas [dict create other 0.0]
  foreach pattern $patterns {
    dict set areas $pattern 0.0
  }
  set square [expr { double([$block getDbUnitsPerMicron]) ** 2 }]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    set group [expr { [dict exists $owner $inst] ? [dict get $owner $inst] : "other" }]
    dict set areas $group [expr { [dict get $areas $group] + [$master getWidth] * [$master getHeight] / $square }]
  }
  return $areas
}

# Registers that a port reaches through buffers only, at its D pin for an
# input and from its Q pin for an output: register, port and the buffers
# between them, the port's own buffer aside
proc registers_at_ports { pattern } {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { ![string match $pattern [$bterm getName]] } {
      continue
    }
    set input [expr { [$bterm getIoType] eq "INPUT" }]
    set net [$bterm getNet]
    set buffers {}
    for { set depth 0 } { $depth < 8 && $net ne "NULL" } { incr depth } {
      set next "NULL"
      foreach iterm [$net getITerms] {
        if { $input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [[$iterm getMTerm] getName] eq ($input ? "D" : "Q") } {
          lappend found [list $inst $bterm [lrange $buffers 1 end]]
        } elseif { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
          lappend buffers $inst
          set next [[$inst findITerm [expr { $input ? "X" : "A" }]] getNet]
        }
      }
      set net $next
    }
  }
  if { $found eq "" } {
    utl::error FLW 922 "Placement: no register meets the ports $pattern."
  }
  return $found
}

# Move the registers at a group of ports level with their pins, inset um from
# the core's edge on that side, with the tie cells that serve them alone, and
# drop the buffers that placement put on their way before; repair and
# legalization follow
proc move_registers_to_ports { pattern inset } {
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set stale {}
  set ties 0
  set found [registers_at_ports $pattern]
  foreach item $found {
    lassign $item inst bterm buffers
    set west [expr { [[$bterm getBBox] xMin] <= [um_to_dbu $core_x0] }]
    set x [expr { $west ? $core_x0 + $inset : $core_x1 - $inset }]
    $inst setLocation [um_to_dbu $x] [[$bterm getBBox] yCenter]
    lappend stale {*}$buffers
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [llength [$net getITerms]] != 2 } {
        continue
      }
      foreach other [$net getITerms] {
        set tie [$other getInst]
        if { $tie ne $inst && [string match sg13g2_tie* [[$tie getMaster] getName]] } {
          $tie setLocation [um_to_dbu $x] [[$bterm getBBox] yCenter]
          incr ties
        }
      }
    }
  }
  # One buffer at a time, in the order of their names: a list sorted by the
  # handles' text follows their memory addresses, so that the freed slots, and
  # the order of every cell that takes them later, changed from run to run
  set names [lsort -unique [lmap inst $stale { $inst getName }]]
  foreach name $names {
    set buffer [sta::find_instance $name]
    if { $buffer eq "" || $buffer eq "NULL" } {
      utl::error FLW 923 "Placement: buffer $name not found."
    }
    remove_buffers $buffer
  }
  puts "Placement: [llength $found] registers of $pattern moved beside their pins with $ties tie cells, [llength $names] buffers dropped"
}
