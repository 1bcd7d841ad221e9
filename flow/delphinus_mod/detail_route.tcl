# Delphinus-MOD after detailed routing: the route stage's repair, whose
# incremental global reroute may end with overflows as at global route
source $::env(FLOW_LIB)/grt_allow.tcl
source $::env(FLOW_LIB)/post_detail_route.tcl
