# Hold on the routed level, with the port budgets that sign-off reads
#
# The flow's constraints take the ports' budgets from the registers' mean
# clock arrival, which the clock tree step fixes as a reference pin. After
# routing the mean moves: in run lane-area-6 the reference pin stood 37 ps
# from the routed mean, so that the flow read scan_in[0] to
# table_data[1]/SCD at +0.032 ns of hold at the fast corner and sign-off at
# -0.005 ns. This session extracts the routed wires, reads the constraints
# again so that the budgets count from the routed mean, and lists each
# endpoint whose hold slack at any corner is under the margin, with setup
# slack to spare, for hold_eco.tcl. It writes no database: extraction drops
# the router's patches from the database it would write.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(FLOW_LIB)/routed.tcl
set_propagated_clock [all_clocks]
read_routed_parasitics hold_check
report_routed_timing "final, budgets from the clock tree step"

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
report_routed_timing "final, budgets from the routed mean arrival"

# Margin for the endpoints to repair: both levels keep release 1.1's hold
# margins (+0.058 ns at the lane, +0.056 ns at the top at sign-off). With
# 0.02 ns at the top, run release-7 signed off at +0.028 ns on a pattern
# SRAM's A_BM, which the top's SRAMs, clocked ahead of their registers, make
# the closest pins.
# Each endpoint gets the smallest delay cell that covers its shortfall, if
# its setup slack leaves room for that cell's delay at the slow corner with
# as much again to spare. What each cell covers is what it gave on the
# routed lane at the fast corner (about 0.09 ns for sg13g2_dlygate4sd1_1,
# whose Liberty reads 0.15 ns at 0.1 ns of input transition and a light
# load), and the setup that it needs is twice its slow delay (0.33, 0.41
# and 0.71 ns in the Liberty) with 0.1 ns more; the rule for the largest is
# the earlier 1.5 ns. An endpoint still under the margin after the ECO is
# found by a later round of the check.
set hold_margin 0.06
set delay_cells {
  sg13g2_dlygate4sd1_1 0.07 0.8
  sg13g2_dlygate4sd2_1 0.11 1.0
  sg13g2_dlygate4sd3_1 0.25 1.5
}

# Endpoints and their hold slacks first: a setup query starts a new search,
# which frees the path objects, and the session stopped with signal 11 on the
# second path once two endpoints were under the margin
set paths [find_timing_paths -path_delay min -group_path_count 1000 \
  -endpoint_path_count 1 -slack_max $hold_margin -sort_by_slack]
set found [dict create]
foreach path $paths {
  set pin [get_full_name [$path pin]]
  if { ![dict exists $found $pin] } {
    dict set found $pin [expr { [$path slack] * 1e9 }]
  }
}
unset paths
set listed [dict create]
foreach pin [dict keys $found] {
  set hold [dict get $found $pin]
  set setup [get_property [get_pins $pin] slack_max]
  set need [expr { $hold_margin - $hold }]
  set chosen ""
  foreach {cell covers setup_needed} $delay_cells {
    if { $need <= $covers || $cell eq [lindex $delay_cells end-2] } {
      if { $setup >= $setup_needed } {
        set chosen $cell
      }
      break
    }
  }
  if { $chosen eq "" } {
    puts [format "Hold check: %s hold %.4f ns, setup %.3f ns: too little setup slack, left" \
      $pin $hold $setup]
    continue
  }
  dict set listed $pin $chosen
  puts [format "Hold check: %s hold %.4f ns, setup %.3f ns: listed for %s" $pin $hold $setup $chosen]
}
set file [open $::env(OBJECTS_DIR)/hold_eco_pins.txt w]
foreach pin [dict keys $listed] {
  puts $file "$pin [dict get $listed $pin]"
}
close $file
puts "Hold check: [dict size $listed] endpoints under $hold_margin ns listed"
