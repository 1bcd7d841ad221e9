# Spare cells

# Gate cluster kinds, each input with the constant that it is tied to. The
# ties are split so that no tie cell holds more than eight pins: a gate
# cluster has 8 low and 7 high, a full cluster 16 low and 13 high.
set ::spare_gate_kinds {
  inv   sg13g2_inv_1   {A 0}
  buf   sg13g2_buf_1   {A 0}
  nand2 sg13g2_nand2_1 {A 1 B 1}
  nor2  sg13g2_nor2_1  {A 0 B 0}
  mux2  sg13g2_mux2_1  {A0 0 A1 1 S 0}
  aoi21 sg13g2_a21oi_1 {A1 0 A2 0 B1 1}
  oai21 sg13g2_o21ai_1 {A1 1 A2 1 B1 1}
}
set ::spare_full_kinds {
  and2  sg13g2_and2_1    {A 0 B 0}
  or2   sg13g2_or2_1     {A 1 B 1}
  xor2  sg13g2_xor2_1    {A 0 B 0}
  xnor2 sg13g2_xnor2_1   {A 1 B 1}
  dff   sg13g2_dfrbpq_1  {D 0 RESET_B 1}
  sdff  sg13g2_sdfrbpq_1 {D 0 RESET_B 1 SCD 0 SCE 0}
}
set ::spare_tie_pins 8

proc spare_master_area { master } {
  set master [[ord::get_db] findMaster $master]
  return [expr { [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]] }]
}

# Area of a cluster of these kinds with its tie cells (um2)
proc spare_cluster_area { kinds } {
  set area 0.0
  set tied [dict create 0 0 1 0]
  foreach {kind master pins} $kinds {
    set area [expr { $area + [spare_master_area $master] }]
    foreach {pin value} $pins {
      dict incr tied $value
    }
  }
  foreach {value tie} {0 sg13g2_tielo 1 sg13g2_tiehi} {
    set count [expr { int(ceil([dict get $tied $value] / double($::spare_tie_pins))) }]
    set area [expr { $area + $count * [spare_master_area $tie] }]
  }
  return $area
}

# Create one cluster in a row from (x, y) in dbu, with its own tie cells
proc spare_cluster { name kinds x y clock_net } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set cells {}
  set tied [dict create 0 {} 1 {}]
  foreach {kind master pins} $kinds {
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_$kind]
    lappend cells $inst
    foreach {pin value} $pins {
      dict lappend tied $value [$inst findITerm $pin]
    }
    if { [$inst findITerm CLK] ne "NULL" } {
      [$inst findITerm CLK] connect $clock_net
    }
  }

  foreach {value tie output} {0 sg13g2_tielo L_LO 1 sg13g2_tiehi L_HI} {
    set pins [dict get $tied $value]
    for { set first 0; set index 0 } { $first < [llength $pins] } { incr first $::spare_tie_pins; incr index } {
      set suffix [expr { $value ? "tiehi" : "tielo" }]$index
      set inst [odb::dbInst_create $block [$db findMaster $tie] spare_${name}_$suffix]
      # The net takes a name of its own: Yosys refuses a cell and a net of one name
      set net [odb::dbNet_create $block spare_${name}_${suffix}_net]
      [$inst findITerm $output] connect $net
      foreach iterm [lrange $pins $first [expr { $first + $::spare_tie_pins - 1 }]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend cells $inst
    }
  }

  # Lay the cells side by side for the legaliser
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }

  return $cells
}

# Net of the clock that reaches most registers matching a pattern
proc spare_clock_net { pattern default_port } {
  set block [ord::get_db_block]
  set votes [dict create]
  foreach inst [$block getInsts] {
    if { [$inst findITerm CLK] ne "NULL" && [string match $pattern [$inst getName]] } {
      dict incr votes [scan_clock_root [$inst findITerm CLK]]
    }
  }
  set port $default_port
  set best 0
  dict for {name count} $votes {
    if { $count > $best && [$block findBTerm $name] ne "NULL" } {
      set port $name
      set best $count
    }
  }
  return [[$block findBTerm $port] getNet]
}

# Spare cells of a level: full clusters beside the cells matching each
# pattern, then gate clusters on a square grid over the logic area, as many as
# the budget (um2) leaves after the full clusters
proc place_spares { budget full_patterns clock_port } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set full_kinds [concat $::spare_gate_kinds $::spare_full_kinds]
  set gate_area [spare_cluster_area $::spare_gate_kinds]
  set full_area [spare_cluster_area $full_kinds]

  # Collect placed cells and the boxes that spares stay out of
  set cells {}
  set keepouts {}
  set margin [expr { 20 * $dbu }]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      set box [$inst getBBox]
      lappend keepouts [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
        [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
    } elseif { [$master isCore] && ![$master isFiller] && [$inst isPlaced] } {
      lappend cells $inst
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Bucket the cells by 20 um squares to find the logic area
  set square [expr { 20 * $dbu }]
  set occupied [dict create]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    dict set occupied [expr { $x / $square }],[expr { $y / $square }] 1
  }

  # Full clusters, at the cell nearest the centre of each group
  set index 0
  set created 0
  set area 0.0
  foreach pattern $full_patterns {
    set members {}
    foreach inst $cells {
      if { [string match $pattern [$inst getName]] } {
        lappend members $inst
      }
    }
    if { [llength $members] == 0 } {
      utl::error FLW 931 "Spares: no placed cell matches $pattern"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set centre_x [expr { $sum_x / [llength $members] }]
    set centre_y [expr { $sum_y / [llength $members] }]
    set nearest [lindex $members 0]
    set distance inf
    foreach inst $members {
      lassign [$inst getLocation] x y
      set d [expr { hypot($x - $centre_x, $y - $centre_y) }]
      if { $d < $distance } {
        set distance $d
        set nearest $inst
      }
    }
    lassign [$nearest getLocation] x y
    set name f$index
    spare_cluster $name $full_kinds $x $y [spare_clock_net $pattern $clock_port]
    puts [format "Spares: full cluster %s beside %s (%d cells), at %.1f %.1f um" \
      $name $pattern [llength $members] [dbu_to_um $x] [dbu_to_um $y]]
    incr index
    incr created
    set area [expr { $area + $full_area }]
  }

  # Gate clusters: the widest pitch whose grid points in the logic area number
  # at least as many as the budget buys
  set wanted [expr { int(floor(($budget - $area) / $gate_area)) }]
  if { $wanted < 1 } {
    utl::error FLW 932 "Spares: a budget of $budget um2 leaves no gate cluster after the full ones"
  }
  set clock_net [[$block findBTerm $clock_port] getNet]
  for { set pitch_um 400 } { $pitch_um >= 20 } { incr pitch_um -1 } {
    set pitch [expr { $pitch_um * $dbu }]
    set points {}
    for { set y [expr { [$core yMin] + $pitch / 2 }] } { $y < [$core yMax] } { incr y $pitch } {
      for { set x [expr { [$core xMin] + $pitch / 2 }] } { $x < [$core xMax] } { incr x $pitch } {
        if { ![dict exists $occupied [expr { $x / $square }],[expr { $y / $square }]] } {
          continue
        }
        set clear 1
        foreach box $keepouts {
          lassign $box x0 y0 x1 y1
          if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
            set clear 0
            break
          }
        }
        if { $clear } {
          lappend points [list $x $y]
        }
      }
    }
    if { [llength $points] >= $wanted } {
      break
    }
  }
  set index 0
  foreach point $points {
    lassign $point x y
    spare_cluster g$index $::spare_gate_kinds $x $y $clock_net
    incr index
    set area [expr { $area + $gate_area }]
  }
  # Put the spares on the supplies, then keep gates and ties from sizing and
  # removal. A kept cell is skipped by global_connect, and the flops stay free
  # for the tree builder, which stops on a kept sink; they are kept after it.
  global_connect
  foreach inst [$block getInsts] {
    if { [string match spare_* [$inst getName]] && [$inst findITerm CLK] eq "NULL" } {
      $inst setDoNotTouch 1
    }
  }
  puts [format "Spares: %d gate clusters on a %d um grid, %d full clusters, %.0f um2 with ties (budget %.0f um2; %.1f um2 a gate cluster, %.1f a full one)" \
    $index $pitch_um $created $area $budget $gate_area $full_area]
}

# Keep the spare flops once the tree is built
proc keep_spare_flops {} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL" } {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "Spares: $kept spare flops kept from sizing and removal"
}
