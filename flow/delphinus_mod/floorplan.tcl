# Delphinus-MOD floorplan

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_width 784.48
set sram_height 118.78

# Stand the lanes in a row along the north edge, west to east, with plain
# channels of 62 sites between them
set lane_master [[find_macro filter_lane u_lane0] getMaster]
set lane_width [dbu_to_um [$lane_master getWidth]]
set lane_height [dbu_to_um [$lane_master getHeight]]
set channel 29.76
set lane_y [expr { $core_y1 - $lane_height }]
set x $core_x0
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  place_macro_at [find_macro filter_lane $lane] $x $lane_y R0
  set x [expr { $x + $lane_width + $channel }]
}

# Put the pattern SRAMs on the south edge in MX, pins up to the strip, two on
# each side of the gap that takes the south pins
set sram_gap 9.6
set west_x $core_x0
set east_x [expr { $core_x1 - 2 * $sram_width - $sram_gap }]
set index 0
foreach x [list $west_x [expr { $west_x + $sram_width + $sram_gap }] \
  $east_x [expr { $east_x + $sram_width + $sram_gap }]] {
  place_macro_at [find_macro $sram "u_symbol_path*u_reader*u_sram$index*"] $x $core_y0 MX
  incr index
}

# Run the through bus in along the west edge and out along the east edge with
# the samples, above the SRAMs; the register port, test and control pins go to
# the south edge in the gap between the SRAM pairs
set bus_y [expr { $core_y0 + $sram_height + 12.0 }]
# The west pins stand at every fourth Metal3 track: at every second track the
# wires that fan in from them overflowed global routing 40 to 150 um inside
# the edge (top-closure-3)
place_pin_row {thru_in_valid thru_in_data*} west $bus_y 1.68
set y [place_pin_row {thru_out_valid thru_out_data*} east $bus_y 0.84]
place_pin_row {dac_valid dac_data*} east [expr { $y + 8.4 }] 0.84

set pitch 1.92
set group_gap 19.2
set gap_x0 [expr { $west_x + 2 * $sram_width + $sram_gap }]
set x [expr { $gap_x0 + 40.0 }]
set x [place_pin_row {reg_clk reg_rst_n reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*} \
  south $x $pitch]
set x [place_pin_row {clk rst_n trig_in} south [expr { $x + $group_gap }] $pitch]
set x [place_pin_row {mbist_mode mbist_done mbist_fail} south [expr { $x + $group_gap }] $pitch]
set x [place_pin_row {scan_en test_mode scan_in* scan_out*} south [expr { $x + $group_gap }] $pitch]
if { $x > $east_x } {
  utl::error FLW 931 "Floorplan: south pins run to x = $x, past the gap between the SRAMs."
}

