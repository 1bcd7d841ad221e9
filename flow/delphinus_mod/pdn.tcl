# Delphinus-MOD power grid

# Connect cells, SRAMs and lanes
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the lanes' south and north edges, as offsets from the core's south edge
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set lane_box [[find_macro filter_lane u_lane0] getBBox]
set lane_south [expr { [dbu_to_um [$lane_box yMin]] - $core_y0 }]
set lane_north [expr { [dbu_to_um [$lane_box yMax]] - $core_y0 }]

# Ring around the core on TopMetal1 and TopMetal2, which pdngen draws with VDD
# outside; taps.tcl runs the taps' spurs across it
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 4.0 \
  -core_offsets 4.0

# Metal1 rails and TopMetal1 straps over the strip and the channels
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -pitch 50.0 -offset 10.0 \
  -extend_to_core_ring

# North bars across the lanes' north ends, where the lanes' TopMetal1 pins
# end: VSS outside, fed at its two north taps, and VDD inside, fed at its three
# through gaps in the VSS bars. Each net's bar is a pair of 17 um straps 6 um
# apart in a 40 um band: one 40 um bar broke the kit's slit rule (a TopMetal2
# shape over 30 um wide needs slits, Slt.c.TM2, 5 markers in top-closure-4),
# and straps over 5 um wide that run side by side for 50 um stand at least
# 5 um apart (TM2.bR). The pair keeps 34 um of the band's 40 for current.
# Bars of the two nets stand 6 um apart, since pdngen drops a strap that lies
# 4 um from a wide one. A pdngen offset here is a strap's centre, from the
# core's south edge, and pdngen keeps a centre at least one width below the
# core's edge, which is the lanes' north edge: the VSS band spans 48.5 to
# 8.5 um below that edge and the VDD band 94.5 to 54.5 um.
set north_band 40.0
set north_strap 17.0
set bar_spacing 6.0
set north_pitch [expr { $north_strap + $bar_spacing }]
set vss_north [expr { $lane_north - $north_band }]
set vdd_north [expr { $vss_north - $bar_spacing - $north_band }]
foreach net {VSS VDD} band [list $vss_north $vdd_north] {
  foreach strap {0 1} {
    add_pdn_stripe -grid core -layer TopMetal2 -nets $net -width $north_strap \
      -offset [expr { $band + $strap * $north_pitch }] -pitch 1000.0 -number_of_straps 1 \
      -extend_to_core_ring
  }
}

# South feed of the lanes: a VSS bar across the lanes' south edge, which covers
# the first two rows, where each lane's root clock buffer sits under a
# TopMetal1 strap, and reaches 14 um into the strip, where the strip's
# TopMetal1 straps end. VDD bars lie on either side of it, and taps.tcl joins
# them through gaps in the VSS bar.
set feed_width 20.0
set vss_feed_width 24.0
set vss_feed [expr { $lane_south - 2.0 }]
set vdd_feed_step [expr { ($feed_width + $vss_feed_width) / 2 + $bar_spacing }]
add_pdn_stripe -grid core -layer TopMetal2 -nets VSS -width $vss_feed_width \
  -offset $vss_feed -pitch 1000.0 -number_of_straps 1 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -nets VDD -width $feed_width \
  -offset [expr { $vss_feed + $vdd_feed_step }] -pitch 1000.0 -number_of_straps 1 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -nets VDD -width $feed_width \
  -offset [expr { $vss_feed - $vdd_feed_step }] -pitch 1000.0 -number_of_straps 1 \
  -extend_to_core_ring

# TopMetal2 straps across the strip below the feed bars, 15 um wide, each net
# every 48 um, which is 62% of TopMetal2 against the kit's 70% density limit
set strip_width 15.0
set strip_pitch 48.0
set strip_top [expr { $vss_feed - $vdd_feed_step - $feed_width / 2 - $bar_spacing \
  - $strip_width / 2 - $strip_pitch / 2 }]
set strip_pairs [expr { int(floor(($strip_top - $strip_width / 2 - 4.0) / $strip_pitch)) + 1 }]
set strip_first [expr { $strip_top - ($strip_pairs - 1) * $strip_pitch }]
add_pdn_stripe -grid core -layer TopMetal2 -width $strip_width -pitch $strip_pitch \
  -offset $strip_first -number_of_straps $strip_pairs -starts_with POWER -extend_to_core_ring

# Keep the via stacks from the rails to 10 cuts, 4 um, so that the wide
# TopMetal1 straps block no more Metal2 and Metal4 tracks than 4 um straps would
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 10
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 straps over each pattern SRAM, across its Metal4 supply pins
define_pdn_grid -macro -name sram -cells RM_IHPSG13_1P_256x64_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Lanes: the bars land on their TopMetal1 pins, and only there does the top
# feed a lane
define_pdn_grid -macro -name lanes -cells filter_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}
