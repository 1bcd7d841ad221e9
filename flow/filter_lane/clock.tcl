# Filter lane clock tree

# Drive the tree from a root buffer beside the clock pin, under the nearest
# TopMetal1 strap, in the first row: the top runs a TopMetal2 strap across it
lassign [core_box] core_x0 core_y0
set pin_x [dbu_to_um [[[[ord::get_db_block] findBTerm clk] getBBox] xCenter]]
insert_root_buffer clk sg13g2_buf_16 [nearest $pin_x [strap_centres TopMetal1]] [expr { $core_y0 + 1.89 }]

# The registers' latency is set here, not by the tree builder's balancing
# against the clock gates' branches
remove_balancing_buffers

# Clock the banks early: their inputs ask up to 1.2 ns of hold at the slow
# corner, and the read gains what the address path, with 4.7 ns to spare, gives up
hang_macro_clocks clk RM_IHPSG13_1P_256x64_c2_bm_bist 0.8 sg13g2_buf_8

# Clock the port registers 0.2 ns or more ahead of the other registers'
# mean arrival at the slow corner, and the south band's other registers at it:
# the port inputs' hold budget counts from the mean, and on run release-5's
# routed lane the paths that the window's registers start had 0.7 ns of
# setup to spare or more, and 0.1 ns of hold or more at the fast corner but
# for a few (records lane-area-9 and lane-area-10)
if { [info exists ::detached_port_pins] } {
  hang_port_registers clk 0.2 sg13g2_buf_4
}

source $::env(FLOW_LIB)/post_cts.tcl
