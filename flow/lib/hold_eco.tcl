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
# An SRAM input whose net a buffer drives to SRAM pins alone takes its delay
# cell in front of that buffer, beside it: the buffer's net, which runs over
# the banks to the pins of one or more SRAMs, keeps its wires. In run
# release-8 eleven delay cells at the pins of bank q1, whose nets cross banks
# q0 and i1 on Metal5 and TopMetal1, left the router with 5 to 29 shorts
# there. The cell then delays every SRAM pin of the net, whose setup slack is
# several nanoseconds.
proc sram_input_buffer { db_pin } {
  if { ![[[$db_pin getInst] getMaster] isBlock] } {
    return ""
  }
  set net [$db_pin getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { ![$master isBlock] && ![string match sg13g2_antennanp* [$master getName]] } {
      return ""
    }
  }
  if { $driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
    return ""
  }
  return [$driver getInst]
}
set strength [dict create sg13g2_dlygate4sd1_1 1 sg13g2_dlygate4sd2_1 2 sg13g2_dlygate4sd3_1 3]
set targets [dict create]
foreach line $pins {
  # The pin's name, then the cell's: split at the last space, since a name
  # may hold characters that a Tcl list would read
  set split [string last " " $line]
  set name [string range $line 0 [expr { $split - 1 }]]
  set cell [string range $line [expr { $split + 1 }] end]
  if { $split < 0 || $cell eq "" } {
    error "Hold ECO: no delay cell given for $name"
  }
  set db_pin [sta::sta_to_db_pin [get_pins $name]]
  set buffer [sram_input_buffer $db_pin]
  if { $buffer ne "" } {
    set target [$buffer getName]/A
    set where [$buffer findITerm A]
  } else {
    set target $name
    set where $db_pin
  }
  # One cell for each target, the strongest asked for
  if { [dict exists $targets $target] } {
    lassign [dict get $targets $target] before
    if { [dict get $strength $before] >= [dict get $strength $cell] } {
      puts "Hold ECO: $name shares the delay cell in front of $target"
      continue
    }
  }
  dict set targets $target [list $cell $where $name]
}
dict for {target entry} $targets {
  lassign $entry cell db_pin name
  set pin [get_pins $target]
  lappend touched [[$db_pin getNet] getName]
  lassign [$db_pin getAvgXY] found x y
  incr count
  insert_buffer -buffer_cell $cell -load_pins $pin \
    -location [list [dbu_to_um $x] [dbu_to_um $y]] \
    -buffer_name hold_eco_$count -net_name hold_eco_net_$count
  lappend touched hold_eco_net_$count
  if { $target eq $name } {
    puts "Hold ECO: $cell hold_eco_$count in front of $name"
  } else {
    puts "Hold ECO: $cell hold_eco_$count in front of $target, for $name"
  }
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
# The router's iterations end at 20: in run release-8 the first round's route
# spent 40 minutes in iterations 21 to 64 on 6 to 5 violations
set route_args [list -output_drc $::env(REPORTS_DIR)/hold_eco_drc.rpt -verbose 1 -droute_end_iter 20]
detailed_route {*}$route_args
# Where the router leaves violations, route the signal nets that it names
# again from scratch, at most twice: in run release-8 the first round's route
# ended with 5 shorts on Metal5 and TopMetal1 over bank q1,
# between SRAM input nets and the supply straps
proc drc_report { } {
  set file [open $::env(REPORTS_DIR)/hold_eco_drc.rpt]
  set text [read $file]
  close $file
  set nets {}
  foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
    if { $name ni {VDD VSS} } {
      lappend nets $name
    }
  }
  return [list [regexp -all {violation type:} $text] [lsort -unique $nets]]
}
lassign [drc_report] violations nets
for { set retry 1 } { $retry <= 2 && $violations > 0 } { incr retry } {
  puts "Hold ECO: $violations violations left, routing [llength $nets] nets again: [join $nets {, }]"
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
  lassign [drc_report] violations nets
}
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
lassign [drc_report] violations nets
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
