# Let every incremental global reroute end with the overflows that it cannot
# clear, for the detailed router to take: the stock global-route step
# reroutes after each repair without -allow_congestion, and at the top a
# reroute that left one overflow stopped the stage (GRT-0116, run
# top-closure-4). The first global route keeps its own arguments.
if { [info commands ::global_route_stock] eq "" } {
  rename ::global_route ::global_route_stock
  proc ::global_route { args } {
    if { "-end_incremental" in $args && "-allow_congestion" ni $args } {
      lappend args -allow_congestion
    }
    return [uplevel 1 [list ::global_route_stock {*}$args]]
  }
}
