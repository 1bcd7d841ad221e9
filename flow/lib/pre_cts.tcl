# Before the clock tree

source $::env(FLOW_LIB)/clock.tcl

# Take the SRAMs' clock pins off the clock net, or the tree builder balances
# them with the registers; each hangs on an earlier point of the tree after it
set ::detached_clock_pins [dict create]
detach_macro_clocks RM_IHPSG13_1P_256x64_c2_bm_bist {A_CLK A_BIST_CLK}

# Take the lanes' clock pins off too: the tree builder clusters them with the
# clock gates on a macro tree, and the top hangs each on the point of the tree
# that its own insertion delay asks for
detach_macro_clocks filter_lane clk

# Take the registers behind the listed input ports off too: the port budgets
# count from the registers' mean arrival, and a port register that the tree
# clocks after the mean needs a hold cell for each bit (the lane's window
# registers arrived up to 0.35 ns late in run release-5). Each group of them
# hangs on an earlier point of the tree after it.
if { [info exists ::env(EARLY_PORT_INPUTS)] && $::env(EARLY_PORT_INPUTS) ne "" } {
  detach_port_registers clk $::env(EARLY_PORT_INPUTS)
}

# And the registers south of the lowest SRAM row, which hang on a small tree
# of their own from the root after the tree is built (clock.tcl)
if { [info exists ::env(SOUTH_BAND_REGISTERS)] && $::env(SOUTH_BAND_REGISTERS) } {
  detach_band_registers clk
}
