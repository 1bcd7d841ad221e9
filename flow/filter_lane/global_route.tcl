# Filter lane before global routing

# A diode beside each SRAM input (flow/lib/diodes.tcl), legalized with the
# clock tree in place
source $::env(FLOW_LIB)/diodes.tcl
set diodes [sram_input_diodes [ord::get_db_block] antenna_sram_]
global_connect
detailed_placement
check_placement -verbose

source $::env(FLOW_LIB)/pre_global_route.tcl

# Give back Metal2 in the east column: it holds no cells, so it needs no room
# for their pins, and every wire between the port band and the bands that
# does not cross a bank passes there
set block [ord::get_db_block]
set banks_east 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set banks_east [expr { max($banks_east, [[$inst getBBox] xMax]) }]
  }
}
set core [$block getCoreArea]
set_global_routing_region_adjustment \
  [list [dbu_to_um $banks_east] [dbu_to_um [$core yMin]] [dbu_to_um [$core xMax]] [dbu_to_um [$core yMax]]] \
  -layer Metal2 -adjustment 0.3
