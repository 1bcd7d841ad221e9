# Hold repair on the routed level: the delay cell that hold_check.tcl chose in
# front of each endpoint that it listed, placed beside it, with only the split nets routed
# again. Every other cell keeps its place and every other net its wires.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(FLOW_LIB)/pre_global_route.tcl

set file [open $::env(OBJECTS_DIR)/hold_eco_pins.txt]
set pins [split [string trim [read $file]] "\n"]
close $file
if { [llength $pins] == 0 } {
  puts "Hold ECO: no endpoint listed, the database is left as it is"
  exit
}

set block [ord::get_db_block]
remove_fillers
global_route -start_incremental
# Number the new cells after those of an earlier round
set count 0
while { [$block findInst hold_eco_[expr { $count + 1 }]] ne "NULL" } {
  incr count
}
set first $count
set touched {}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] 1
}
foreach line $pins {
  # The pin's name, then the cell's: split at the last space, since a name
  # may hold characters that a Tcl list would read
  set split [string last " " $line]
  set name [string range $line 0 [expr { $split - 1 }]]
  set cell [string range $line [expr { $split + 1 }] end]
  if { $split < 0 || $cell eq "" } {
    error "Hold ECO: no delay cell given for $name"
  }
  set pin [get_pins $name]
  set db_pin [sta::sta_to_db_pin $pin]
  lappend touched [[$db_pin getNet] getName]
  lassign [$db_pin getAvgXY] found x y
  incr count
  insert_buffer -buffer_cell $cell -load_pins $pin \
    -location [list [dbu_to_um $x] [dbu_to_um $y]] \
    -buffer_name hold_eco_$count -net_name hold_eco_net_$count
  lappend touched hold_eco_net_$count
  puts "Hold ECO: $cell hold_eco_$count in front of $name"
}

# Only the new cells move in legalisation
set held {}
foreach inst [$block getInsts] {
  if { [dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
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
set route_args [list -output_drc $::env(REPORTS_DIR)/hold_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
# The split nets' new routes can break antenna rules: sign-off found a delay
# cell's input at a ratio of 412 on Metal4 and an SRAM data input, whose net
# the ECO routed again, at 434 on Metal3 (record lane-area-10, attempt K12).
# Diodes with the route stage's margin, and the nets routed again, at most
# three rounds.
proc diode_count { } {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match sg13g2_antennanp* [[$inst getMaster] getName]] } {
      incr count
    }
  }
  return $count
}
for { set round 1 } { $round <= 3 } { incr round } {
  set diodes [diode_count]
  repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  if { [diode_count] == $diodes } {
    break
  }
  puts "Hold ECO: antenna round $round, [expr { [diode_count] - $diodes }] diodes"
  detailed_route {*}$route_args
}
check_antennas
set file [open $::env(REPORTS_DIR)/hold_eco_drc.rpt]
set violations [regexp -all {violation type:} [read $file]]
close $file
if { $violations > 0 } {
  error "Hold ECO: the router left $violations violations (reports/hold_eco_drc.rpt)"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "Hold ECO: [expr { $count - $first }] delay cells added"
