# After detailed routing

source $::env(FLOW_LIB)/routed.tcl
source $::env(FLOW_LIB)/eco.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract the routed wires
read_routed_parasitics routed
report_routed_timing "as routed"

# Find what the routes break. Repair before routing works on the global
# routes, and the router takes some nets round the banks at several times
# their estimated length, so their weak drivers then break the slew and
# capacitance limits. Sign-off holds clock pins to 150 ps at the typical
# corner, and these wire-bound slews read about the same at the slow one.
# Judge slew at the kit's limits, as sign-off does: the flow's constraints
# hold transitions to 1.2 ns only to make the earlier repair buffer long wires,
# and at that limit this repair took 56 nets and the reroute stalled (closure-6)
set_max_transition 10.0 [current_design]
set nets [limit_violations]
set clock_groups [slow_clock_pins 0.14]
puts "Repair: [dict size $nets] nets over a slew or capacitance limit"
puts "Repair: [dict size $clock_groups] clock nets with register pins over 0.14 ns"

# Setup on the routed wires. Inside a band the router takes some nets of a
# tap's multiplier across the SRAM bank, and a one-fold cell that drove the
# short global route then drives 0.15 pF or more: the lane's tap 2 of band A
# lost 0.7 ns so from global route to detailed route (run closure-6). Buffer
# at its driver every net over 0.03 pF on the paths within 0.1 ns of a miss,
# then size up the cells on the paths that still miss.
# The lane repairs to 0.25 ns, so that sign-off keeps release 1.1's setup
# margin of +0.181 ns; the top to 0.1 ns
set setup_margin [expr { $::env(DESIGN_NAME) eq "filter_lane" ? 0.25 : 0.1 }]
set setup_nets [dict remove [loaded_nets_on_failing_paths $setup_margin 0.03] {*}[dict keys $nets]]
puts "Repair: [dict size $setup_nets] loaded nets on paths within $setup_margin ns of a setup miss"

global_route -start_incremental
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set touched [buffer_long_nets [dict merge $nets $setup_nets] sg13g2_buf_8]
lappend touched {*}[buffer_far_clock_pins $clock_groups sg13g2_buf_8]
# Registers keep their size, so that no clock net is routed again: a long
# wire at a register's output has a buffer of its own by now
set registers [all_registers -cells]
set_dont_touch $registers
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -verbose
unset_dont_touch $registers
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName] } {
    incr resized
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        lappend touched [$net getName]
      }
    }
  }
}
puts "Repair: $resized cells sized up for setup"

# Hold every other placed cell, so that legalization moves only the new
# buffers and the resized cells
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
       && [dict get $masters $name] eq [[$inst getMaster] getName] } {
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

# Route the split nets again in this session, whose router still holds its
# own routes: a new session cannot read back some of its pin accesses (DRT-1010)
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Repair: [llength [lsort -unique $touched]] nets routed again"
global_route -end_incremental
detailed_route {*}$::all_args

# Repair antennas and route again until no net breaks the rule, at most three
# rounds, since each reroute can break the rule on a net it moved
for { set round 1 } { $round <= 3 } { incr round } {
  if { ![repair_antennas] } {
    break
  }
  puts "Repair: antenna round $round"
  detailed_route {*}$::all_args
}
check_antennas

# Judge the SRAM inputs again after the antenna rounds, with the routing
# blockages still in place, and repair until none is late (eco.tcl)
repair_sram_inputs 0.9 3

# Take the routing blockages away, so that the layout holds only wires, vias
# and the macros' own obstructions. The level is not extracted again here,
# since extraction drops the router's patches from the database that the flow
# then writes; the final stage times the routes.
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
