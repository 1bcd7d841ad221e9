# Delphinus-MOD after detailed routing: the route stage's repair, whose
# incremental global reroute may end with overflows as at global route
source $::env(FLOW_LIB)/grt_allow.tcl
source $::env(FLOW_LIB)/post_detail_route.tcl

# Judge the pattern SRAMs' inputs again after the antenna rounds, still in the
# router's session, since a new session cannot read back some of the router's
# wires (DRT-1010). The shared repair judges the routes before the antenna
# rounds, whose reroutes and diodes then took MBIST write-data nets, each on an
# sg13g2_buf_2 along the SRAM pairs, over the SRAM's 0.5952 ns input
# transition: up to 0.6052 ns in top-closure-4 and 0.6636 ns in
# top-closure-5. Buffer at its driver each net that reaches an SRAM input
# above nine tenths of its limit, or breaks any limit, and route again.
# The SRAM Liberty gives every data, address and control input 0.5952 ns at
# the slow corner (0.476 at the typical and 0.38 at the fast one, where the
# slews shrink in about the same proportion), and its clocks 1 ns.
set sram_input_limit 0.5952
set margin 0.9
read_routed_parasitics antennas
set late_nets [limit_violations]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if { [get_property $pin slew_max] > $margin * $sram_input_limit } {
      dict set late_nets [$net getName] $net
    }
  }
}
puts "Repair after antennas: [dict size $late_nets] nets over a limit or over nine tenths of an SRAM input's"

# The route stage deleted the routing obstructions over the lanes' side
# margins; draw them again while nets are routed, and delete them after
proc lane_margin_obstructions { block } {
  set margin [um_to_dbu 4.8]
  set made {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "filter_lane" } {
      continue
    }
    set box [$inst getBBox]
    foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
      set layer [[[ord::get_db] getTech] findLayer $layer_name]
      lappend made [odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] \
        [expr { [$box xMin] + $margin }] [$box yMax]]
      lappend made [odb::dbObstruction_create $block $layer [expr { [$box xMax] - $margin }] \
        [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $made
}
set obstructions [lane_margin_obstructions $block]

global_route -start_incremental
set late_masters [dict create]
foreach inst [$block getInsts] {
  dict set late_masters [$inst getName] [[$inst getMaster] getName]
}
set late_touched {}
set late_count 0
dict for {name net} $late_nets {
  set driver [net_driver $net]
  if { $driver eq "NULL" } {
    puts "Repair after antennas: $name has no cell driver, left as it is"
    continue
  }
  lassign [$driver getAvgXY] found x y
  incr late_count
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $name] \
    -location [list [dbu_to_um $x] [dbu_to_um $y]] \
    -buffer_name late_net_buffer_$late_count -net_name late_net_$late_count
  lappend late_touched $name late_net_$late_count
  puts [format "Repair after antennas: %s buffered at (%.2f, %.2f)" $name [dbu_to_um $x] [dbu_to_um $y]]
}

# Legalize only the new buffers, then route their nets again in this session
set late_held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $late_masters [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend late_held $inst
  }
}
detailed_placement
foreach inst $late_held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
foreach name [lsort -unique $late_touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
# The extraction above drops the router's patches from the database, so the
# router runs again even when nothing was buffered
detailed_route {*}$::all_args
for { set round 1 } { $round <= 3 } { incr round } {
  if { ![repair_antennas] } {
    break
  }
  puts "Repair after antennas: antenna round $round"
  detailed_route {*}$::all_args
}
check_antennas
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
