# Setup repair on the routed level: each cell that setup_check.tcl resized
# takes its new size beside its place, with only its nets routed again. Every
# other cell keeps its place and every other net its wires.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(FLOW_LIB)/pre_global_route.tcl

set file [open $::env(OBJECTS_DIR)/setup_eco_cells.txt]
set lines [split [string trim [read $file]] "\n"]
close $file
if { [llength $lines] == 0 } {
  puts "Setup ECO: no cell listed, the database is left as it is"
  exit
}

# Resize the listed cells: split at the last space, since a name may hold
# characters that a Tcl list would read
set block [ord::get_db_block]
set db [ord::get_db]
remove_fillers
global_route -start_incremental
set touched {}
set resized {}
foreach line $lines {
  set split [string last " " $line]
  set name [string range $line 0 [expr { $split - 1 }]]
  set master_name [string range $line [expr { $split + 1 }] end]
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if { $split < 0 || $inst eq "NULL" || $master eq "NULL" } {
    error "Setup ECO: cannot resize '$line'"
  }
  $inst swapMaster $master
  lappend resized $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      lappend touched [$net getName]
    }
  }
  puts "Setup ECO: $name to $master_name"
}

# Only the resized cells move in legalisation
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0 } {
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

# Route their nets again, with antenna rounds as in hold_eco.tcl
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Setup ECO: [llength [lsort -unique $touched]] nets routed again"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/setup_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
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
  puts "Setup ECO: antenna round $round, [expr { [diode_count] - $diodes }] diodes"
  detailed_route {*}$route_args
}
check_antennas
set file [open $::env(REPORTS_DIR)/setup_eco_drc.rpt]
set violations [regexp -all {violation type:} [read $file]]
close $file
if { $violations > 0 } {
  error "Setup ECO: the router left $violations violations (reports/setup_eco_drc.rpt)"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "Setup ECO: [llength $resized] cells resized"
