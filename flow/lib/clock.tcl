# Clock tree helpers


# Take the clock pins of every instance of a macro master off their nets, and
# keep them in ::detached_clock_pins under the master's name as instance and
# pin names
proc detach_macro_clocks { master pins } {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne $master } {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if { [$iterm getNet] eq "NULL" } {
        continue
      }
      lappend detached [list [$inst getName] $pin]
      $iterm disconnect
    }
  }
  dict set ::detached_clock_pins $master $detached
  puts "Clock: [llength $detached] clock pins of $master taken off the tree"
}

# Latest arrival (ns) of the clock's rising edge at a pin, over corners
proc clock_arrival { pin } {
  return [get_property $pin arrival_max_rise]
}

# Mean of the latest arrivals of a clock at its flip-flops' clock pins
proc register_mean_arrival { clock } {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if { [$master isBlock] || [$master findMTerm GCLK] ne "NULL" } {
      continue
    }
    set total [expr { $total + [clock_arrival $pin] }]
    incr count
  }
  return [expr { $total / $count }]
}

# Centres (um) of the supply straps on a layer, across their run
proc strap_centres { layer_name } {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set vertical [expr { [$layer getDirection] eq "VERTICAL" }]
  set centres {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [$box getTechLayer] ne $layer || [$box getWireShapeType] ne "STRIPE" } {
          continue
        }
        lappend centres [dbu_to_um [expr { $vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2 }]]
      }
    }
  }
  return [lsort -real -unique $centres]
}

# Value of a list nearest a target
proc nearest { target values } {
  set best [lindex $values 0]
  foreach value $values {
    if { abs($value - $target) < abs($best - $target) } {
      set best $value
    }
  }
  return $best
}

# Put a cell with its centre at x y (um); legalization follows
proc centre_cell_at { inst x y } {
  set master [$inst getMaster]
  $inst setLocation [um_to_dbu [expr { $x - [dbu_to_um [$master getWidth]] / 2 }]] \
    [um_to_dbu [expr { $y - [dbu_to_um [$master getHeight]] / 2 }]]
  $inst setPlacementStatus PLACED
}

# Drive a clock port's tree through a root buffer at x y (um)
proc insert_root_buffer { port buffer x y } {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] \
    -buffer_name clkroot_$port -net_name ${port}_root]]
  centre_cell_at $inst $x $y
  [[$inst findITerm X] getNet] setSigType CLOCK
  puts [format "Clock: root buffer of %s at (%.2f, %.2f)" $port $x $y]
  return $inst
}

# Clock port that a net hangs from through plain buffers, or "" behind a
# gate or one of the branches that these procs add
proc buffered_clock_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]
         || [regexp {^clk(macro|lane|port|band)_} [$driver getName]] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Buffered nets of a clock's tree with room for one more load: {net arrival
# x y}, with the arrival at the driver's output
proc clock_tree_taps { port } {
  set taps {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 8
         || [buffered_clock_root $net] ne $port } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        lassign [$inst getLocation] x y
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        lappend taps [list $net [clock_arrival $pin] [dbu_to_um $x] [dbu_to_um $y]]
      }
    }
  }
  return $taps
}

# New clock buffer with its centre at x y (um), driving a net of its own
proc clock_buffer { buffer name x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
  centre_cell_at $inst $x $y
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

# Run a chain of clock buffers from a net to x y (um): north or south from
# the net's driver first, then east or west, a buffer every step um and the
# last one at x y. Returns the buffers in order.
proc clock_branch { from_net x y step buffer name } {
  foreach bterm [$from_net getBTerms] {
    lassign [$bterm getFirstPinLocation] found start_x start_y
  }
  foreach iterm [$from_net getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [$iterm getAvgXY] found start_x start_y
    }
  }
  set start_x [dbu_to_um $start_x]
  set start_y [dbu_to_um $start_y]
  set length [expr { abs($y - $start_y) + abs($x - $start_x) }]
  set count [expr { max(1, int(ceil($length / $step))) }]
  set net $from_net
  set chain {}
  for { set index 1 } { $index <= $count } { incr index } {
    set along [expr { $length * $index / $count }]
    set rise [expr { abs($y - $start_y) }]
    if { $along <= $rise } {
      set point_x $start_x
      set point_y [expr { $start_y + ($y > $start_y ? $along : -$along) }]
    } else {
      set point_x [expr { $start_x + ($x > $start_x ? 1 : -1) * ($along - $rise) }]
      set point_y $y
    }
    set inst [clock_buffer $buffer ${name}_$index $point_x $point_y]
    [$inst findITerm A] connect $net
    set net [[$inst findITerm X] getNet]
    lappend chain $inst
  }
  return $chain
}

# Remove a chain of clock buffers with the nets they drive
proc remove_clock_branch { chain } {
  foreach inst $chain {
    odb::dbNet_destroy [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
  }
}

# Put count buffers in series at the root of a buffer's fan-in, right after
# the net that feeds it, to delay all that the buffer drives
proc delay_clock_buffer { inst count buffer name } {
  set input [$inst findITerm A]
  set net [$input getNet]
  lassign [$inst getLocation] x y
  set x [expr { [dbu_to_um $x] + 2.0 }]
  set y [dbu_to_um $y]
  $input disconnect
  for { set index 0 } { $index < $count } { incr index } {
    set delay [clock_buffer $buffer ${name}_[incr ::clock_delay_count] $x $y]
    [$delay findITerm A] connect $net
    set net [[$delay findITerm X] getNet]
  }
  $input connect $net
}

# Hang clock pins on the tree through a branch of buffers that ends at x y
# (um), from the tap whose arrival at the first pin comes nearest target (ns).
# Taps are ranked by an estimate of 0.13 ns for each buffer of the branch, a
# buffer every 250 um, and the best few are built, measured and the best kept.
proc hang_clock_pins { port iterms target buffer name x y } {
  set ranked {}
  foreach tap [clock_tree_taps $port] {
    lassign $tap net arrival tap_x tap_y
    set distance [expr { abs($tap_x - $x) + abs($tap_y - $y) }]
    set estimate [expr { $arrival + 0.13 * max(1, ceil($distance / 250.0)) }]
    lappend ranked [list [expr { abs($estimate - $target) + $distance * 0.0001 }] $net]
  }
  if { $ranked eq "" } {
    utl::error FLW 962 "Clock: the $port tree has no tap for $name."
  }
  set ranked [lsort -real -index 0 $ranked]
  set probe [get_pins [[[lindex $iterms 0] getInst] getName]/[[[lindex $iterms 0] getMTerm] getName]]

  # Try the best few and keep the one that lands nearest
  set best ""
  foreach item [lrange $ranked 0 4] {
    set tap_net [lindex $item 1]
    set chain [clock_branch $tap_net $x $y 250.0 $buffer $name]
    foreach iterm $iterms {
      $iterm connect [[[lindex $chain end] findITerm X] getNet]
    }
    estimate_parasitics -placement
    set error [expr { abs([clock_arrival $probe] - $target) }]
    if { $best eq "" || $error < [lindex $best 0] } {
      set best [list $error $tap_net]
    }
    remove_clock_branch $chain
  }
  set tap_net [lindex $best 1]
  set chain [clock_branch $tap_net $x $y 250.0 $buffer $name]
  foreach iterm $iterms {
    $iterm connect [[[lindex $chain end] findITerm X] getNet]
  }
  estimate_parasitics -placement
  puts [format "Clock: %s hangs on %s through %d buffers, %.3f ns against a target of %.3f ns" $name \
    [$tap_net getName] [llength $chain] [clock_arrival $probe] $target]
  return $chain
}

# Hang each instance of a macro on the tree through a branch that ends beside
# its detached clock pins, lead ns ahead of the registers' mean arrival at the
# slow corner
proc hang_macro_clocks { port master lead buffer } {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set target [expr { [register_mean_arrival $port] - $lead }]
  set pins_of [dict create]
  foreach item [dict get $::detached_clock_pins $master] {
    lassign $item inst_name pin
    dict lappend pins_of $inst_name [[$block findInst $inst_name] findITerm $pin]
  }
  dict for {inst_name iterms} $pins_of {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    hang_clock_pins $port $iterms $target $buffer "clkmacro_[regsub -all {[^A-Za-z0-9]} $inst_name _]" \
      [dbu_to_um $x] [dbu_to_um $y]
  }
  global_connect
  puts [format "Clock: registers' mean arrival %.3f ns" [register_mean_arrival $port]]
}

# Clock pins of the registers that an input port reaches through plain
# buffers only, from the ports whose names match a pattern, where the
# register hangs right on the clock port's net, not behind a clock gate.
# Returns {instance pin} pairs. The clock gates on the clock port's net that
# clock such registers are kept in ::port_clock_gates.
proc port_register_clock_pins { clock patterns } {
  set block [ord::get_db_block]
  set ::port_clock_gates [dict create]
  set clock_net [[$block findBTerm $clock] getNet]
  set front {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend front [$bterm getNet]
        break
      }
    }
  }
  set found [dict create]
  while { $front ne "" } {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set clock_pin [$inst findITerm CLK]
        if { $clock_pin ne "NULL" } {
          # A register: its data pin, not its scan input, on the clock's own net
          if { [[$iterm getMTerm] getName] eq "D" && [$clock_pin getNet] eq $clock_net } {
            dict set found [$inst getName] CLK
          } elseif { [[$iterm getMTerm] getName] eq "D" && [$clock_pin getNet] ne "NULL" } {
            # Behind a clock gate on the clock's own net: keep the gate
            foreach driver [[$clock_pin getNet] getITerms] {
              set gate [$driver getInst]
              if { [$driver isOutputSignal] && [[$driver getMTerm] getName] eq "GCLK"
                   && [[$gate findITerm CLK] getNet] eq $clock_net } {
                dict set ::port_clock_gates [$gate getName] CLK
              }
            }
          }
          continue
        }
        if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
          lappend next [[$inst findITerm X] getNet]
        }
      }
    }
    set front $next
  }
  set pairs {}
  dict for {name pin} $found {
    lappend pairs [list $name $pin]
  }
  return $pairs
}

# Take the clock pins of the registers that the ports matching the patterns
# reach off the clock net, and keep them in ::detached_port_pins, so that the
# tree builder leaves them to hang_port_registers
proc detach_port_registers { clock patterns } {
  set block [ord::get_db_block]
  set ::detached_port_pins [port_register_clock_pins $clock $patterns]
  foreach item $::detached_port_pins {
    lassign $item inst_name pin
    [[$block findInst $inst_name] findITerm $pin] disconnect
  }
  puts "Clock: [llength $::detached_port_pins] clock pins of port registers taken off the tree"
}

# Take the clock pins of the registers south of the lowest SRAM row off the
# clock net, where the tree builder reached them from the north through long
# branches round or over the row: placement's estimate of those branches was
# 0.4 to 0.5 ns short of the routed wires (record lane-area-10). Kept in
# ::detached_band_pins for hang_port_registers; port registers already
# detached are left out.
proc detach_band_registers { clock } {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $clock] getNet]
  set edge ""
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set y [[$inst getBBox] yMin]
      if { $edge eq "" || $y < $edge } {
        set edge $y
      }
    }
  }
  set ::detached_band_pins {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] ne "CLK" || [$inst findITerm D] eq "NULL"
         || [[$inst getBBox] yMax] > $edge } {
      continue
    }
    lappend ::detached_band_pins [list [$inst getName] CLK]
    $iterm disconnect
  }
  puts "Clock: [llength $::detached_band_pins] clock pins of registers south of the lowest SRAM row taken off the tree"
}

# Split {iterm x y} items into groups of at most size, halving each group
# across its longer side
proc split_by_place { items size } {
  if { [llength $items] <= $size } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -real -index [expr { $width >= $height ? 1 : 2 }] $items]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_by_place [lrange $sorted 0 [expr { $half - 1 }]] $size] \
    [split_by_place [lrange $sorted $half end] $size]]
}

# Mean of the latest clock arrivals at a list of pins (iterms)
proc mean_pin_arrival { iterms } {
  set total 0.0
  foreach iterm $iterms {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set total [expr { $total + [clock_arrival $pin] }]
  }
  return [expr { $total / [llength $iterms] }]
}

# Take out the delay buffers that the tree builder's latency balancing put
# in (delaybuf_*), each net that one drove hung back on the net ahead of it.
# The builder balances the register tree against the clock gates' branches
# by its own estimate of their latency; this flow hangs the macros, the port
# registers and the table's gate to targets of its own after the tree. In
# run release-8 a delay buffer between the root and the register tree's first
# buffer put the registers' mean arrival at 2.35 ns, later than the read-data
# gates' registers (2.05 and 2.13 ns) that it was to match; from the same
# placement without it the mean was 2.11 ns, and global route read 0.84 ns
# in that buffer alone.
proc remove_balancing_buffers { } {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if { [string match delaybuf_* [$inst getName]] } {
      lappend names [$inst getName]
    }
  }
  foreach name $names {
    set inst [$block findInst $name]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
      if { [$iterm getInst] ne $inst } {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
  }
  puts "Clock: [llength $names] delay buffers of the tree builder's latency balancing removed"
}

# Remove the clock buffers that drive nothing once sinks have left them, and
# the buffers before them that then drive nothing
proc remove_idle_clock_buffers { } {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while { $found } {
    set found 0
    foreach inst [$block getInsts] {
      set output [$inst findITerm X]
      if { $output eq "NULL" || ![regexp {^(clkbuf|delaybuf)} [$inst getName]] } {
        continue
      }
      set net [$output getNet]
      if { $net ne "NULL" && [llength [$net getITerms]] > 1 } {
        continue
      }
      if { $net ne "NULL" } {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      incr removed
      set found 1
    }
  }
  puts "Clock: $removed clock buffers left without sinks removed"
}

# A chain of count buffers from a root buffer's net to x y (um), the first
# beside the root buffer, so that the root net's wire to it is short: with the
# first buffer a step along the way, sign-off found its input at an antenna
# ratio of 313 on Metal3 of the root net (record lane-area-9, attempt K7)
proc port_chain { root x y length count buffer name } {
  lassign [$root getLocation] root_x root_y
  set first_x [expr { [dbu_to_um $root_x] + [dbu_to_um [[$root getMaster] getWidth]] + 2.0 }]
  set first_y [expr { [dbu_to_um $root_y] + 1.89 }]
  set first [clock_buffer $buffer ${name}_0 $first_x $first_y]
  [$first findITerm A] connect [[$root findITerm X] getNet]
  set chain [list $first]
  if { $count > 1 } {
    lappend chain {*}[clock_branch [[$first findITerm X] getNet] $x $y \
      [expr { max(0.5, 1.001 * $length / ($count - 1)) }] $buffer $name]
  }
  return $chain
}

# Root buffer of a clock port
proc clock_root_buffer { port } {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if { [regexp "^clkroot_$port" [[$iterm getInst] getName]] } {
      return [$iterm getInst]
    }
  }
  utl::error FLW 963 "Clock: no root buffer on the $port port."
}

# Whether a chain that misses its target by error (ns) beats the best so far
# ({error count}); with early set, arriving at or before the target comes first
proc chain_is_better { error best early } {
  if { $best eq "" } {
    return 1
  }
  set old [lindex $best 0]
  if { $early && (($error <= 0.0) != ($old <= 0.0)) } {
    return [expr { $error <= 0.0 }]
  }
  return [expr { abs($error) < abs($old) }]
}

# Hang pins (iterms) on a chain of buffers of their own from the root buffer
# of a port to x y (um), with as many buffers as bring the mean arrival at the
# measured pins nearest target (ns). after (ns) estimates the delay from the
# chain's end to the measured pins. The chain is built again with the count
# corrected by what it missed, at most four more times, and the nearest kept.
# With early set, a count that arrives at or before the target is kept over
# one that arrives after it, however near. Returns the chain.
proc hang_on_port_chain { port iterms measured target after x y buffer name { early 0 } } {
  set root [clock_root_buffer $port]
  set root_arrival [clock_arrival [get_pins [$root getName]/X]]
  lassign [[$root findITerm X] getAvgXY] found root_x root_y
  set length [expr { abs($x - [dbu_to_um $root_x]) + abs($y - [dbu_to_um $root_y]) }]
  set step_delay 0.15
  set count [expr { max(1, round(($target - $after - $root_arrival) / $step_delay)) }]
  set best ""
  for { set try 1 } { $try <= 5 } { incr try } {
    set chain [port_chain $root $x $y $length $count $buffer $name]
    foreach iterm $iterms {
      $iterm connect [[[lindex $chain end] findITerm X] getNet]
    }
    estimate_parasitics -placement
    set error [expr { [mean_pin_arrival $measured] - $target }]
    puts [format "Clock: %s: %d buffers from the root, %+.3f ns off the target" \
      $name [llength $chain] $error]
    if { [chain_is_better $error $best $early] } {
      set best [list $error [llength $chain]]
    }
    if { (abs($error) < 0.03 && (!$early || $error <= 0.0)) || $try == 5 } {
      break
    }
    set step_delay [expr { max(0.05, ([mean_pin_arrival $iterms] - $root_arrival) / [llength $chain]) }]
    set next [expr { max(1, [llength $chain] - round($error / $step_delay)) }]
    if { $early && $error > 0.0 && $next == [llength $chain] } {
      set next [expr { max(1, $next - 1) }]
    }
    if { $next == [llength $chain] } {
      break
    }
    remove_clock_branch $chain
    set count $next
  }
  if { [llength $chain] != [lindex $best 1] } {
    remove_clock_branch $chain
    set count [lindex $best 1]
    set chain [port_chain $root $x $y $length $count $buffer $name]
    foreach iterm $iterms {
      $iterm connect [[[lindex $chain end] findITerm X] getNet]
    }
    estimate_parasitics -placement
  }
  return $chain
}

# Register clock pins (iterms) that a net drives through clock buffers
proc clock_sinks_below { net } {
  set sinks {}
  set front [list $net]
  while { $front ne "" } {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if { $output ne "NULL" && [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
          lappend next [$output getNet]
        } elseif { [[$iterm getMTerm] getName] eq "CLK" } {
          lappend sinks $iterm
        }
      }
    }
    set front $next
  }
  return $sinks
}

# Hang detached register clock pins ({instance pin} pairs) on a small tree
# of their own: a buffer for each group of at most eight registers near one
# another, at the group's centre, and a buffer for each group of at most
# eight of those, until one group is left, which hangs on the root buffer's
# net through a chain of buffers of its own (hang_on_port_chain), so that no
# net of the tree takes a load and their mean arrival comes near target (ns)
proc hang_detached_registers { port pins target buffer prefix { early 0 } } {
  set block [ord::get_db_block]
  set registers {}
  set items {}
  foreach item $pins {
    lassign $item inst_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    lappend registers $iterm
    lappend items [list $iterm [dbu_to_um $x] [dbu_to_um $y]]
  }
  set level 0
  set groups [split_by_place $items 8]
  while { [llength $groups] > 1 } {
    incr level
    set index 0
    set next {}
    foreach group $groups {
      set x 0.0
      set y 0.0
      foreach item $group {
        set x [expr { $x + [lindex $item 1] / [llength $group] }]
        set y [expr { $y + [lindex $item 2] / [llength $group] }]
      }
      set inst [clock_buffer $buffer ${prefix}_${level}_[incr index] $x $y]
      foreach item $group {
        [lindex $item 0] connect [[$inst findITerm X] getNet]
      }
      lappend next [list [$inst findITerm A] $x $y]
    }
    puts "Clock: $index $prefix buffers at level $level"
    set groups [split_by_place $next 8]
  }
  set group [lindex $groups 0]
  set iterms [lmap item $group { lindex $item 0 }]
  set x 0.0
  set y 0.0
  foreach item $group {
    set x [expr { $x + [lindex $item 1] / [llength $group] }]
    set y [expr { $y + [lindex $item 2] / [llength $group] }]
  }
  set chain [hang_on_port_chain $port $iterms $registers $target [expr { 0.13 * $level }] \
    $x $y $buffer ${prefix}_trunk $early]
  set arrivals [lmap iterm $registers { mean_pin_arrival [list $iterm] }]
  puts [format "Clock: %d registers of %s through %d buffers at %.3f to %.3f ns, mean %.3f, against a target of %.3f ns" \
    [llength $registers] $prefix [llength $chain] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [mean_pin_arrival $registers] $target]
}

# Hang the detached port registers on small trees of their own from the
# root, lead ns ahead of the other registers' mean arrival at the slow
# corner or earlier (hang_detached_registers, with the chain's buffer count
# that arrives at or before the target: placement's estimate reads these
# chains early, and a chain 0.030 ns after its target left the window's
# registers 0.035 ns ahead of the mean once routed, which cost 274 hold
# cells in run release-7), and the registers south of the lowest
# SRAM row (::detached_band_pins) at that mean, or SOUTH_BAND_LEAD ns ahead
# of it. Then the clock gates in
# ::port_clock_gates move off the tree to chains of their own, so that their
# registers, which the tree reached through long branches and came up to
# 0.59 ns after the mean at sign-off (record lane-area-9, attempt K7), arrive
# at the port registers' target.
proc hang_port_registers { port lead buffer } {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set mean [register_mean_arrival $port]
  set target [expr { $mean - $lead }]
  hang_detached_registers $port $::detached_port_pins $target $buffer clkport 1
  if { [info exists ::detached_band_pins] && $::detached_band_pins ne "" } {
    set band_lead [expr { [info exists ::env(SOUTH_BAND_LEAD)] ? $::env(SOUTH_BAND_LEAD) : 0.0 }]
    hang_detached_registers $port $::detached_band_pins [expr { $mean - $band_lead }] $buffer clkband
  }

  # Clock gates of port registers: each on a chain of its own, from the
  # root, to the same target at its registers
  set index 0
  dict for {gate_name pin} $::port_clock_gates {
    set gate [$block findInst $gate_name]
    set clock_pin [$gate findITerm $pin]
    set sinks [clock_sinks_below [[$gate findITerm GCLK] getNet]]
    set after [expr { [mean_pin_arrival $sinks] - [mean_pin_arrival [list $clock_pin]] }]
    $clock_pin disconnect
    lassign [$clock_pin getAvgXY] found x y
    set chain [hang_on_port_chain $port [list $clock_pin] $sinks $target $after \
      [dbu_to_um $x] [dbu_to_um $y] $buffer clkport_gate[incr index]]
    set arrivals [lmap iterm $sinks { mean_pin_arrival [list $iterm] }]
    puts [format "Clock: gate %s through %d buffers: %d registers at %.3f to %.3f ns against a target of %.3f ns" \
      $gate_name [llength $chain] [llength $sinks] [tcl::mathfunc::min {*}$arrivals] \
      [tcl::mathfunc::max {*}$arrivals] $target]
  }
  remove_idle_clock_buffers
  global_connect
  estimate_parasitics -placement
  puts [format "Clock: registers' mean arrival %.3f ns" [register_mean_arrival $port]]
}
