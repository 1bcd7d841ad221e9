# Hardened block views

# The routed level by default; an earlier stage (ABSTRACT_STAGE=4_cts) lets
# the top start before the block is routed
set stage [expr { [info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "6_final" }]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(FLOW_LIB)/parasitics.tcl
source $::env(FLOW_LIB)/routed.tcl

# Leave the ports' driving cells out: the top times its own drivers, and a
# driver on the clock port would count into every arc
set sdc [open $::env(RESULTS_DIR)/$stage.sdc]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $sdc] ""]
close $sdc
set stripped $::env(OBJECTS_DIR)/abstract.sdc
set file [open $stripped w]
puts $file $constraints
close $file
read_sdc $stripped
if { $stage eq "6_final" } {
  read_scaled_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output
set corner $::env(CORNERS)
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
