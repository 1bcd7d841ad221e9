# Supply taps

set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer TopMetal2]
lassign [die_box] die_x0 die_y0 die_x1 die_y1
set spacing [um_to_dbu 6.0]

# Round a length in um onto the manufacturing grid, in database units
proc on_grid { value } {
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  return [expr { round([um_to_dbu $value] / double($grid)) * $grid }]
}

# Cut a window out of a net's TopMetal2 wires and drop its vias to TopMetal2
# in the window
proc cut_window { net layer x0 y0 x1 y1 } {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1 } {
        continue
      }
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getBlockVia]
        }
        if { [$via getTopLayer] eq $layer } {
          odb::dbSBox_destroy $box
        }
        continue
      }
      if { [$box getTechLayer] ne $layer } {
        continue
      }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]] \
        box_x0 box_y0 box_x1 box_y1 type
      odb::dbSBox_destroy $box
      if { $box_x0 < $x0 } {
        odb::dbSBox_create $swire $layer $box_x0 $box_y0 $x0 $box_y1 $type
      }
      if { $box_x1 > $x1 } {
        odb::dbSBox_create $swire $layer $x1 $box_y0 $box_x1 $box_y1 $type
      }
    }
  }
}

# Run a vertical TopMetal2 spur of one net, cutting the other net's wires
# that it crosses with room on each side. Spurs are not typed STRIPE, so that
# the clock scripts, which place buffers under strap crossings, skip them.
proc add_spur { net other layer x0 y0 x1 y1 spacing type } {
  cut_window $other $layer [expr { $x0 - $spacing }] $y0 [expr { $x1 + $spacing }] $y1
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $type
}

# A net's TopMetal2 stripe nearest an edge, or nearest a height from below or
# above
proc find_stripe { net layer where { height 0 } } {
  set best ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getTechLayer] ne $layer || [$box getWireShapeType] ne "STRIPE" } {
        continue
      }
      switch $where {
        north { set better [expr { $best eq "" || [$box yMax] > [$best yMax] }] }
        south { set better [expr { $best eq "" || [$box yMin] < [$best yMin] }] }
        below { set better [expr { [$box yMax] <= $height && ($best eq "" || [$box yMax] > [$best yMax]) }] }
        above { set better [expr { [$box yMin] >= $height && ($best eq "" || [$box yMin] < [$best yMin]) }] }
        across { set better [expr { [$box yMin] < $height && [$box yMax] > $height }] }
      }
      if { $better } {
        set best $box
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 950 "Taps: [$net getName] has no TopMetal2 stripe $where."
  }
  return $best
}

# A net's TopMetal2 stripe that is the given count from the south edge
proc stripe_from_south { net layer count } {
  set stripe [find_stripe $net $layer south]
  for { set index 1 } { $index < $count } { incr index } {
    set stripe [find_stripe $net $layer above [expr { [$stripe yMax] + 1 }]]
  }
  return $stripe
}

# Five taps a rail at 1/10, 3/10, 5/10, 7/10 and 9/10 of the width, VDD and
# VSS on opposite edges at each place. Each tap is a pin at the die's edge on a
# spur that runs into the grid through gaps in the other net's ring side and
# stripes. Tap centres are rounded onto the manufacturing grid.
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set tap_width 30.0
set half [on_grid [expr { $tap_width / 2 }]]
foreach net [list $vdd $vss] {
  set bterm [odb::dbBTerm_create $net [$net getName]]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
}

# Find the stripe that each spur reaches: in the north the lower strap of the
# net's pair, so that the spur joins both straps of its bar, and in the south
# its fourth strap, so that each south tap feeds the straps over the SRAMs
# directly
set south_reach 4
foreach net [list $vdd $vss] {
  set upper_bar [find_stripe $net $layer north]
  set target([$net getName],north) [find_stripe $net $layer below [$upper_bar yMin]]
  set target([$net getName],south) [stripe_from_south $net $layer $south_reach]
}
foreach tenths {1 3 5 7 9} {
  set vdd_north [expr { ($tenths / 2) % 2 == 0 }]
  set x [on_grid [expr { $die_x0 + ($die_x1 - $die_x0) * $tenths / 10.0 }]]
  foreach net [list $vdd $vss] other [list $vss $vdd] {
    set north [expr { ([$net getName] eq "VDD") == $vdd_north }]

    # Draw the spur from the die's edge to the stripe
    if { $north } {
      set edge [um_to_dbu $die_y1]
      set y0 [$target([$net getName],north) yMin]
      set y1 $edge
    } else {
      set edge [um_to_dbu $die_y0]
      set y0 $edge
      set y1 [$target([$net getName],south) yMax]
    }
    add_spur $net $other $layer [expr { $x - $half }] $y0 [expr { $x + $half }] $y1 $spacing IOWIRE

    # Make the spur's end at the die's edge the pin
    set depth [on_grid 2.0]
    set pin [odb::dbBPin_create [$block findBTerm [$net getName]]]
    if { $north } {
      odb::dbBox_create $pin $layer [expr { $x - $half }] [expr { $edge - $depth }] [expr { $x + $half }] $edge
    } else {
      odb::dbBox_create $pin $layer [expr { $x - $half }] $edge [expr { $x + $half }] [expr { $edge + $depth }]
    }
    $pin setPlacementStatus FIRM
    puts [format "Taps: %s at %.3f um on the %s edge" [$net getName] [dbu_to_um $x] \
      [expr { $north ? "north" : "south" }]]
  }
}

# Join the VDD feed bars on either side of the VSS bar at each lane's south
# edge with fingers through the VSS bar, over every third VDD pin of the lane
set finger_half [on_grid 5.0]
set finger_every 3
set fingers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] ne "filter_lane" } {
    continue
  }
  if { [$inst getOrient] ne "R0" } {
    utl::error FLW 951 "Taps: [$inst getName] is placed [$inst getOrient], not R0."
  }
  lassign [$inst getOrigin] origin_x origin_y
  set south [[$inst getBBox] yMin]
  set vss_bar [find_stripe $vss $layer across $south]
  set lower [find_stripe $vdd $layer below [$vss_bar yMin]]
  set upper [find_stripe $vdd $layer above [$vss_bar yMax]]

  set centres {}
  foreach mpin [[$master findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
      if { [$box getTechLayer] eq [[[ord::get_db] getTech] findLayer TopMetal1] } {
        lappend centres [expr { $origin_x + ([$box xMin] + [$box xMax]) / 2 }]
      }
    }
  }
  set index 0
  foreach x [lsort -integer -unique $centres] {
    if { $index % $finger_every == 1 } {
      add_spur $vdd $vss $layer [expr { $x - $finger_half }] [$lower yMin] \
        [expr { $x + $finger_half }] [$upper yMax] $spacing COREWIRE
      incr fingers
    }
    incr index
  }
}
puts "Taps: $fingers VDD fingers through the lanes' south VSS bar"
