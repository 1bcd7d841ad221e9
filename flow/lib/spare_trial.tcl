# Spare trial: a change in metal only on a copy of the routed lane
#
# Takes a spare buffer that stands near a long existing net, frees its input
# from its cluster's tie cell and puts it between the net's driver and its
# load, so that the function is unchanged. No cell is added, moved or removed:
# only the wires of the nets whose pins changed are routed again. The result
# goes through sign-off with its own configuration, whose [frozen] table keeps
# the base layers of the routed lane (implementation guide, spare cells).
#
# Inputs in RESULTS_DIR: 6_start.odb and 6_start.sdc, copies of the lane's
# final database and constraints. Output: 6_1_fill.odb, which the stock final
# report and GDS steps take on.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_start.odb 6_start.sdc
source $::env(FLOW_LIB)/pre_global_route.tcl
source $::env(FLOW_LIB)/routed.tcl
set_propagated_clock [all_clocks]
read_scaled_spef $::env(RESULTS_DIR)/6_start.spef

set block [ord::get_db_block]

# Manhattan distance (um) between two points given in database units
proc spare_distance { ax ay bx by } {
  return [dbu_to_um [expr { abs($ax - $bx) + abs($ay - $by) }]]
}

# Candidates: a signal net driven by a logic cell and read by one logic cell
# input, at least 150 um from driver to load, with over 2 ns of setup slack at
# the load, and a free spare buffer whose detour adds at most 40 um
set spares {}
foreach inst [$block getInsts] {
  if { [string match "spare_*_buf" [$inst getName]] } {
    lappend spares $inst
  }
}
if { [llength $spares] == 0 } {
  error "Spare trial: no spare buffer (spare_*_buf) in the database"
}
set best {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] } {
      set driver ""
      set loads {x x}
      break
    }
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { $driver eq "" || [llength $loads] != 1 } {
    continue
  }
  set load [lindex $loads 0]
  set load_inst [$load getInst]
  set driver_inst [$driver getInst]
  if { [string match "spare_*" [$driver_inst getName]] || [string match "spare_*" [$load_inst getName]] } {
    continue
  }
  if { [[$load getMTerm] getSigType] eq "CLOCK"
       || [regexp {_(s?df|dll|s?lgcp)} [[$load_inst getMaster] getName]] } {
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  lassign [$load getAvgXY] found lx ly
  set length [spare_distance $dx $dy $lx $ly]
  if { $length < 150 } {
    continue
  }
  set pin [get_pins "[$load_inst getName]/[[$load getMTerm] getName]"]
  if { [get_property $pin slack_max] < 2.0 } {
    continue
  }
  foreach spare $spares {
    lassign [[$spare findITerm A] getAvgXY] found sx sy
    set detour [expr { [spare_distance $dx $dy $sx $sy] + [spare_distance $sx $sy $lx $ly] - $length }]
    if { $detour <= 40 && ($best eq "" || $length > [lindex $best 0]) } {
      set best [list $length $detour $net $driver $load $spare]
    }
  }
}
if { $best eq "" } {
  error "Spare trial: no net of 150 um or more with a spare buffer within 40 um of its path"
}
lassign $best length detour net driver load spare
set load_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
puts [format "Spare trial: net %s, %.1f um from %s/%s to %s, spare %s (detour %.1f um)" \
  [$net getName] $length [[$driver getInst] getName] [[$driver getMTerm] getName] \
  $load_pin [$spare getName] $detour]
set before [get_property [get_pins $load_pin] slack_max]
puts [format "Spare trial: setup slack at %s before: %.3f ns" $load_pin $before]

# Rewire: the spare's input leaves its tie net for the long net, and its output
# drives the load on a net of its own
set spare_in [$spare findITerm A]
set spare_out [$spare findITerm X]
set tie_net [$spare_in getNet]
if { $tie_net eq "NULL" || [$spare_out getNet] ne "NULL" } {
  error "Spare trial: [$spare getName] is not a free spare (input not tied or output in use)"
}
set placed_before [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] $x $y]
}
global_route -start_incremental
# A kept cell or net refuses new connections: free them for the change, and
# keep the spare again after it
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
$spare_in disconnect
$spare_in connect $net
$load disconnect
set new_net [odb::dbNet_create $block spare_trial_net]
$load connect $new_net
$spare_out connect $new_net
$spare setDoNotTouch 1
$tie_net setDoNotTouch 1
foreach touched [list $net $tie_net] {
  if { [$touched getWire] ne "NULL" } {
    odb::dbWire_destroy [$touched getWire]
  }
}
global_route -end_incremental

# The lane's keep-out of signal wires on Metal4 over the banks, as the route
# stage had it, while the nets are routed again
set metal4 [[[ord::get_db] getTech] findLayer Metal4]
set obstructions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend obstructions [odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax]]
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/spare_trial_drc.rpt -verbose 1
set file [open $::env(REPORTS_DIR)/spare_trial_drc.rpt]
set violations [regexp -all {violation type:} [read $file]]
close $file
if { $violations > 0 } {
  error "Spare trial: the router left $violations violations (reports/spare_trial_drc.rpt)"
}
set antenna_nets [check_antennas]
puts "Spare trial: $antenna_nets nets over the antenna rule after routing"
if { $antenna_nets > 0 } {
  # A diode is a new cell in the base layers: the trial is then no longer a
  # change in metal only, and sign-off's frozen check shows it
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/spare_trial_drc.rpt -verbose 1
  puts "Spare trial: antenna diodes added, so the base layers changed; [check_antennas] nets left over the rule"
}
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# No cell may have moved, changed or gone
set changed 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if { ![dict exists $placed_before [$inst getName]]
       || [dict get $placed_before [$inst getName]] ne [list [[$inst getMaster] getName] $x $y] } {
    incr changed
    puts "Spare trial: [$inst getName] is new or changed"
  }
}
puts "Spare trial: $changed cells new, moved or changed"

# Write the database before extracting, since the extraction drops the
# router's patches from it (DRT-1010 in the next session)
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
read_routed_parasitics spare_trial
set after [get_property [get_pins $load_pin] slack_max]
puts [format "Spare trial: setup slack at %s after: %.3f ns (%.3f ns before)" $load_pin $after $before]
report_checks -path_delay max -through [get_pins [$spare getName]/X] -format full -fields {cap slew} -digits 3
