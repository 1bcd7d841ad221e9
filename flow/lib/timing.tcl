# Timing of one stage

set stage $::env(TIMING_STAGE)
source $::env(SCRIPTS_DIR)/load.tcl
set constraints [dict get {
  3_3_place_gp 2_floorplan.sdc 3_place 2_floorplan.sdc 4_cts 4_cts.sdc 5_1_grt 5_1_grt.sdc 6_final 6_final.sdc
} $stage]
load_design $stage.odb $constraints

# Parasitics as far as the stage knows them: placement, global routes or extraction
set routed [expr { $stage eq "6_final" }]
if { [string match 3_* $stage] } {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  if { $stage eq "4_cts" } {
    estimate_parasitics -placement
  } elseif { $stage eq "5_1_grt" } {
    estimate_parasitics -global_routing
  } else {
    source $::env(FLOW_LIB)/routed.tcl
    read_scaled_spef $::env(RESULTS_DIR)/6_final.spef
  }
}
set corners $::env(CORNERS)

# Worst paths in full
set report $::env(REPORTS_DIR)/timing_$stage.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report
if { "fast" in $corners } {
  report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Summarize the worst endpoints with their logic depth
set summary [open $report a]
puts $summary "\nWorst endpoints: slack, arrival, levels, start, end"
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set cells {}
  set points [get_property $path points]
  foreach point $points {
    set pin [get_property $point pin]
    if { [get_property $pin is_port] == 0 } {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if { $cell ni $cells } {
        lappend cells $cell
      }
    }
  }
  puts $summary [format "%8.3f %8.3f %4d  %s  %s" [get_property $path slack] \
    [get_property [lindex $points end] arrival] [expr { [llength $cells] - 1 }] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $summary

# Setup at the slow corner, hold at every corner loaded
set figures [list [format "setup WNS %.3f ns" [sta::worst_slack -max -scene slow]] \
  [format "TNS %.3f ns" [sta::total_negative_slack -max -scene slow]]]
foreach corner $corners {
  lappend figures [format "hold %s %.3f ns" $corner [sta::worst_slack -min -scene $corner]]
}
set summary [open $report a]
puts $summary "\n[join $figures {, }]"
close $summary
puts "Timing $stage: [join $figures {, }]"

# Utilization of the routed level: standard cells and macros over the core,
# without fill
if { $routed } {
  set block [ord::get_db_block]
  set square [expr { double([$block getDbUnitsPerMicron]) ** 2 }]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [$master getWidth] * [$master getHeight] / $square }]
    if { [$master isBlock] } {
      set macros [expr { $macros + $area }]
    } elseif { ![$master isFiller] } {
      set cells [expr { $cells + $area }]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr { double([$core dx]) * [$core dy] / $square }]
  set line [format "cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
    $cells $macros $core_area [expr { 100.0 * ($cells + $macros) / $core_area }]]
  set summary [open $report a]
  puts $summary $line
  close $summary
  puts "Area $stage: $line"
}
