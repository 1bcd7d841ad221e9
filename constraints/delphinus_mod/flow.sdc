# Delphinus-MOD implementation constraints
#
# The flow copies this file into its results, so it sources no file of the project. It holds
# the functional budgets of budgets.sdc and leaves scan_en and test_mode free, so that placement
# and hold repair see the shift paths.

# Clocks
create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

# Clock uncertainty
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Transition limit for repair. The kit allows 2.5 ns, at which a long wire can
# stay legal but slow: at global route a buf_1 on the table broadcast took
# 4.8 ns. Sign-off judges the kit's limit, not this one.
set_max_transition 1.2 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# Through bus
set_input_delay {*}$core -max 4.1 [get_ports thru_in_*]
# Hold margin for the flow alone: the reference register of this budget is a
# lane's, which the top reaches through the lane's timing view and flat timing
# through the lane's own tree, about 25 ps later at the fast corner. Flat
# timing of top-closure-4 missed hold by 2 ps on thru_in_data[49] and [120].
# Repair to 50 ps more than the budget asks; sign-off's modes keep 0.
set_input_delay {*}$core -min -0.05 [get_ports thru_in_*]
set_output_delay {*}$core -max 3.0 [get_ports thru_out_*]
set_output_delay {*}$core -min 0.0 [get_ports thru_out_*]

# Samples
set_output_delay {*}$core -max 3.4 [get_ports dac_*]
set_output_delay {*}$core -min 0.0 [get_ports dac_*]

# Trigger
set_input_delay {*}$core -max 2.7 [get_ports trig_in]
set_input_delay {*}$core -min 0.0 [get_ports trig_in]

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_port -max 18.0 $register_inputs
set_input_delay {*}$register_port -min 0.0 $register_inputs
set_output_delay {*}$register_port -max 18.0 $register_outputs
set_output_delay {*}$register_port -min 0.0 $register_outputs

# Test ports
# The tester strobes scan data and test status at 40% of the clock period, 3.0 ns at 7.5 ns and
# 16.0 ns in shift. Chain 4 holds the reg_clk registers, every other chain clk registers.
set core_test [expr {0.4 * [get_property [get_clocks clk] period]}]
set register_test [expr {0.4 * [get_property [get_clocks reg_clk] period]}]
set core_scan_in {}
set core_scan_out {}
foreach port [get_ports {scan_in* scan_out*}] {
    set name [get_full_name $port]
    if {$name in {scan_in[4] scan_out[4]}} continue
    if {[string match scan_in* $name]} { lappend core_scan_in $port } else { lappend core_scan_out $port }
}
set core_test_outputs [concat $core_scan_out [get_ports {mbist_done mbist_fail}]]
set_input_delay {*}$core -max $core_test $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max $core_test $core_test_outputs
set_output_delay {*}$core -min 0.0 $core_test_outputs
set_input_delay {*}$register_port -max $register_test [get_ports {scan_in[4]}]
set_input_delay {*}$register_port -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$register_port -max $register_test [get_ports {scan_out[4]}]
set_output_delay {*}$register_port -min 0.0 [get_ports {scan_out[4]}]

# Asynchronous inputs
# The resets and mbist_mode pass two-stage synchronizers, and in test mode the tester holds the
# resets still while the clocks run. So each is bounded to one functional core period and has
# no hold check. The input delay of 0 on the clock of the domain that each enters only starts
# the paths on a clock, without which the timer counts their endpoints as unconstrained. The
# bound replaces the setup check that it would give.
set asynchronous_inputs [get_ports {rst_n reg_rst_n mbist_mode}]
set_input_delay 0.0 -clock clk [get_ports {rst_n mbist_mode}]
set_input_delay 0.0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay 7.5 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# Register port crossing
# The request and acknowledge toggles pass two-stage synchronizers and the request and read data
# are held while a toggle is in flight, so one functional core period bounds every path between the
# clocks and no hold check applies.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Test controls
# scan_en and test_mode are static while the clocks run, so each gets the whole period.
set_input_delay {*}$core 0.0 [get_ports {scan_en test_mode}]
