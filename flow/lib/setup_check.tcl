# Setup on the routed level, with the port budgets that sign-off reads
#
# The route stage repairs setup on the wires as routed, then routes the nets
# that it changed and their antenna rounds again, and those new routes are
# not timed before the final stage. In run release-7 the lane came out of
# that repair at -0.039 ns (low_fraction[3] to band A's tap 0, whose fan-out
# net across the bank drove 0.53 pF), and sign-off read -0.067 ns after the
# hold rounds. This session extracts the routes, counts the port budgets from
# the routed mean as sign-off does, sizes the cells on the paths under the
# margin, and lists each cell's new size for setup_eco.tcl. Like
# hold_check.tcl it writes no database, since extraction drops the router's
# patches from the database it would write.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(FLOW_LIB)/routed.tcl
set_propagated_clock [all_clocks]
read_routed_parasitics setup_check
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
report_routed_timing "before the setup ECO"

# The lane keeps release 1.1's setup margin (+0.181 ns at sign-off), the top
# the route stage's 0.1 ns. The lane sizes to 0.3 ns: routing the sized nets
# again gave back 0.019 ns of a 0.2 ns round in attempt D of record
# lane-area-11. Registers keep their size, so that no clock net is routed
# again.
set setup_margin [expr { $::env(DESIGN_NAME) eq "filter_lane" ? 0.3 : 0.1 }]
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
if { [sta::worst_slack -max -scene slow] < $setup_margin } {
  # The resizer stopped with signal 11 here without an incremental global
  # route open, so this session opens one that it never closes
  remove_fillers
  global_route -start_incremental
  set registers [all_registers -cells]
  set_dont_touch $registers
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -verbose
  unset_dont_touch $registers
  report_routed_timing "after sizing, sized nets estimated"
}

# List the resized cells by name; a new cell would be an error
set file [open $::env(OBJECTS_DIR)/setup_eco_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    error "Setup check: the repair added $name, which setup_eco.tcl cannot place"
  }
  set master [[$inst getMaster] getName]
  if { [dict get $masters $name] ne $master } {
    puts "Setup check: $name from [dict get $masters $name] to $master"
    puts $file "$name $master"
  }
}
close $file
