# Hold repair on the routed level: a delay cell in front of each endpoint that
# hold_check.tcl listed, placed beside it, with only the split nets routed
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
set count 0
set touched {}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] 1
}
foreach name $pins {
  set pin [get_pins $name]
  set db_pin [sta::sta_to_db_pin $pin]
  lappend touched [[$db_pin getNet] getName]
  lassign [$db_pin getAvgXY] found x y
  incr count
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
    -location [list [dbu_to_um $x] [dbu_to_um $y]] \
    -buffer_name hold_eco_$count -net_name hold_eco_net_$count
  lappend touched hold_eco_net_$count
  puts "Hold ECO: sg13g2_dlygate4sd3_1 hold_eco_$count in front of $name"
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
detailed_route -output_drc $::env(REPORTS_DIR)/hold_eco_drc.rpt -verbose 1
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
puts "Hold ECO: $count delay cells added"
