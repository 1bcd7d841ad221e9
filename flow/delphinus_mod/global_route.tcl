# Delphinus-MOD before global routing

# Protect the lanes' edges: their abstract gives no antenna figures, so the
# checker sees neither their gates nor their drivers. Put a diode beside each
# lane input, beside each gate that a lane drives and beside each pattern
# SRAM input.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

# Place a diode beside each gate that a lane drives, with the keep-outs under
# the lanes still in place, so that legalization keeps these diodes out of
# the rows that belong to the lanes' input diodes (two of them went there in
# top-closure-4, when the keep-outs were freed first). Then hold them while
# the rows are freed and the input diodes placed.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set count 0
proc lane_diodes { block diode inputs row_height count_name } {
  upvar 1 $count_name count
  set made {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "filter_lane" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} } {
        continue
      }
      set places {}
      if { [$iterm isInputSignal] } {
        if { !$inputs } {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        set lane_bottom [[[$iterm getInst] getBBox] yMin]
        lappend places [list $x [expr { $lane_bottom - $row_height }]]
      } elseif { !$inputs } {
        foreach sink [$net getITerms] {
          set cell [$sink getInst]
          if { [$sink isInputSignal] && ![[$cell getMaster] isBlock] } {
            lappend places [$cell getLocation]
          }
        }
      }
      foreach place $places {
        set cell [odb::dbInst_create $block $diode "antenna_[incr count]"]
        $cell setLocation {*}$place
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        lappend made $cell
      }
    }
  }
  return $made
}
set output_diodes [lane_diodes $block $diode 0 $row_height count]
puts "Antennas: [llength $output_diodes] diodes beside the gates that the lanes drive"
# and a diode beside each pattern SRAM's input (flow/lib/diodes.tcl), held
# with them
source $::env(FLOW_LIB)/diodes.tcl
set sram_diodes [sram_input_diodes $block antenna_sram_]
set output_diodes [concat $output_diodes $sram_diodes]
global_connect
detailed_placement
check_placement -verbose
foreach cell $output_diodes {
  $cell setPlacementStatus FIRM
}

# Free the row under each lane's pins for the diodes of its inputs. With the
# keep-out in place, legalization pushed them up to 490 um along the next row,
# and their stubs broke the slew limit by several nanoseconds.
set freed {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    set lane [$inst getBBox]
    if { [[$inst getMaster] getName] eq "filter_lane" && [$box xMin] <= [$lane xMin]
         && [$box xMax] >= [$lane xMax] && [$box yMin] < [$lane yMin] && [$box yMax] >= [$lane yMax] } {
      lappend freed $blockage
      break
    }
  }
}
set freed_boxes {}
foreach blockage $freed {
  set box [$blockage getBBox]
  lappend freed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
puts "Antennas: [llength $freed] keep-outs under the lanes freed for the diodes"
set input_diodes [lane_diodes $block $diode 1 $row_height count]
puts "Antennas: [llength $input_diodes] diodes beside the lanes' input pins"
global_connect
detailed_placement
check_placement -verbose
foreach cell $output_diodes {
  $cell setPlacementStatus PLACED
}

# Fix the diodes and repeaters in those rows and close the gaps between them
# again, so that later repair buffers keep out of the rows. A blockage over
# the fixed cells themselves would fail the placement check.
set fixed 0
set gaps 0
foreach box $freed_boxes {
  lassign $box x0 y0 x1 y1
  set taken [dict create]
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if { [$cell xMin] >= $x0 && [$cell xMax] <= $x1 && [$cell yMin] >= $y0 && [$cell yMin] < $y1
         && ![[$inst getMaster] isBlock] } {
      $inst setPlacementStatus FIRM
      dict lappend taken [$cell yMin] [list [$cell xMin] [$cell xMax]]
      incr fixed
    }
  }
  for { set y $y0 } { $y + $row_height <= $y1 } { incr y $row_height } {
    set x $x0
    set cells [expr { [dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {} }]
    foreach cell [concat $cells [list [list $x1 $x1]]] {
      lassign $cell cell_x0 cell_x1
      if { $cell_x0 > $x } {
        odb::dbBlockage_create $block $x $y $cell_x0 [expr { $y + $row_height }]
        incr gaps
      }
      set x [expr { max($x, $cell_x1) }]
    }
  }
}
puts "Antennas: $fixed cells fixed in the rows under the lanes, $gaps gaps between them closed"

# Keep the top's wires out of each lane's side margins. The lane's router may
# run wires there, as the routed lane's abstract shows (its obstruction then
# starts 1.8 um from the west edge, not at the core), while an abstract
# written earlier leaves the margins open.
set margin [um_to_dbu 4.8]
set strips 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "filter_lane" } {
    continue
  }
  set box [$inst getBBox]
  foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] \
      [expr { [$box xMin] + $margin }] [$box yMax]
    odb::dbObstruction_create $block $layer [expr { [$box xMax] - $margin }] [$box yMin] \
      [$box xMax] [$box yMax]
    incr strips 2
  }
}
puts "Lanes: $strips routing obstructions over the lanes' side margins"

# Let global routing end with the few overflows that the strip's worst cuts
# keep, for the detailed router to clear: top-closure-2 stopped on 4 (one each
# on Metal2 and Metal3, two on Metal5) after 60 extra iterations
# Twenty extra iterations bound the time that a few leftover overflows cost:
# top-closure-3 spent 25 minutes in 45 iterations on 50 or so.
set ::env(GLOBAL_ROUTE_ARGS) "[string map {{-congestion_iterations 60} {-congestion_iterations 20}} \
  $::env(GLOBAL_ROUTE_ARGS)] -allow_congestion"

source $::env(FLOW_LIB)/pre_global_route.tcl
source $::env(FLOW_LIB)/grt_allow.tcl

# The strip's traffic runs east and west: the through bus crosses the whole
# block, and the logic in the gap between the SRAM pairs reaches the west
# half only above the SRAMs. Of the overflows of top-closure-3, four in five
# were horizontal, in a column at the west SRAM pair's east end and beside the
# west pins, while the upright layers were a quarter used. The strip's cells stand at about a
# quarter of its area, so their pins crowd Metal3 far less than in a lane:
# leave the global router more of it. At 0.35 on Metal3 and 0.15 above, run
# top-closure-4 routed globally in 34 seconds with one overflow left on
# Metal5, and the incremental reroute after repair then stopped on it
# (GRT-0116), since that reroute allows no congestion.
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.10
