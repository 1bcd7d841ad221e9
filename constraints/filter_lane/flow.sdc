# Filter lane implementation constraints
#
# The flow copies this file into its results, so it sources no file of the project. It holds
# the functional budgets of budgets.sdc and leaves scan_en and test_mode free, so that placement
# and hold repair see the shift paths.

# Clock
create_clock -name clk -period 7.5 [get_ports clk]

# Clock uncertainty
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Transition limit for repair. The kit allows 2.5 ns, so a weak driver on a
# wire round a bank stays legal until the router's detours and sign-off's
# 1.12 times capacitance take it over; then the repair after routing has more
# nets to reroute than the router can settle. Sign-off judges the kit's limit.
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

# Window and timing
set_input_delay {*}$core -max 4.0 [get_ports win_*]
set_input_delay {*}$core -min 0.0 [get_ports win_*]

# Table write
set_input_delay {*}$core -max 4.0 [get_ports tbl_*]
set_input_delay {*}$core -min 0.0 [get_ports tbl_*]

# Memory test
set bist_inputs [get_ports {bist_en bist_men bist_we bist_addr* bist_data bist_cmp bist_clear}]
set_input_delay {*}$core -max 4.0 $bist_inputs
set_input_delay {*}$core -min 0.0 $bist_inputs
set_output_delay {*}$core -max 4.0 [get_ports bist_fail*]
set_output_delay {*}$core -min 0.0 [get_ports bist_fail*]

# Samples
set_output_delay {*}$core -max 5.0 [get_ports smp_*]
set_output_delay {*}$core -min 0.0 [get_ports smp_*]

# Reset
# rst_n comes from the top's reset synchronizer and is released on clk.
set_input_delay {*}$core -max 4.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]

# Scan chains
# The top's tester budget of 40% of the period plus 1.5 ns across the top's strip.
set scan [expr {0.4 * [get_property [get_clocks clk] period] + 1.5}]
set_input_delay {*}$core -max $scan [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max $scan [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# Test controls
# scan_en and test_mode are static while the clock runs, so each gets the whole period.
set_input_delay {*}$core 0.0 [get_ports {scan_en test_mode}]
