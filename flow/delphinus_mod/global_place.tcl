# Delphinus-MOD after global placement

# Move the through bus's first stage to the west end and its second stage with
# the sample registers to the east end, each beside its pins: the placer alone
# left both stages in the east, and its regions diverge (GPL-0304)
move_registers_to_ports thru_in_* 20.0
move_registers_to_ports thru_out_* 20.0
move_registers_to_ports dac_* 60.0

# Capture each pattern SRAM output beside its pin. The placer left the capture
# registers far along the strip, and the outputs drove up to 92 fF against
# the Liberty's 64 fF. The cells go one row past the SRAM's keep-out.
set block [ord::get_db_block]
set row_height [dbu_to_um [[[lindex [$block getRows] 0] getSite] getHeight]]
set moved 0
foreach sram [$block getInsts] {
  if { [[$sram getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist" } {
    continue
  }
  set capture_y [expr { [dbu_to_um [[$sram getBBox] yMax]] + 7.56 + $row_height }]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL" } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach sink [$net getITerms] {
      set cell [$sink getInst]
      if { $cell eq $sram || ![$sink isInputSignal] } {
        continue
      }
      $cell setLocation $pin_x [um_to_dbu $capture_y]
      incr moved
    }
  }
}
puts "Placement: $moved cells on the pattern SRAMs' outputs moved beside their pins"

# Drive each lane input from a repeater in the row under its pin, so that no
# wire runs across the strip to the lane's pin and the diode beside it
set repeaters 0
foreach lane [$block getInsts] {
  if { [[$lane getMaster] getName] ne "filter_lane" } {
    continue
  }
  set repeater_y [expr { [dbu_to_um [[$lane getBBox] yMin]] - 2 * $row_height }]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
         || [[$iterm getMTerm] getName] eq "clk" } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set tied 0
    foreach other [$net getITerms] {
      if { [string match sg13g2_tie* [[[$other getInst] getMaster] getName]] } {
        set tied 1
      }
    }
    if { $tied } {
      continue
    }
    set pin [sta::find_pin [$lane getName]/[[$iterm getMTerm] getName]]
    incr repeaters
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list $pin] \
      -location [list [dbu_to_um $pin_x] $repeater_y] \
      -buffer_name lane_input_buffer_$repeaters -net_name lane_input_$repeaters
  }
}
puts "Placement: $repeaters lane inputs driven from repeaters under their pins"

source $::env(FLOW_LIB)/post_global_place.tcl
