# Delphinus-MOD after detailed routing: the route stage's repair, whose
# incremental global reroute may end with overflows as at global route
source $::env(FLOW_LIB)/grt_allow.tcl
source $::env(FLOW_LIB)/post_detail_route.tcl

# The pattern SRAMs' inputs are judged again after the antenna rounds by the
# shared repair (repair_sram_inputs), while the routing obstructions over the
# lanes' side margins still stand. In top-closure-4 and top-closure-5 the antenna
# rounds' reroutes and diodes took MBIST write-data nets, each on an
# sg13g2_buf_2 along the SRAM pairs, over the SRAM's 0.5952 ns (up to 0.6052 and
# 0.6636 ns); one round of this repair left u_sram1 A_DIN[51] at 0.5915 ns at
# sign-off in release 1.1, so the shared repair judges again after its own
# antenna rounds.
