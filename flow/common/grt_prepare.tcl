# Global routing preparation

# The stock step ends its incremental routes without -allow_congestion, so a level that
# leaves its known overflow to the detailed router stops at the first of them. Those
# calls get the level's setting here.
if { [lsearch -exact $::env(GLOBAL_ROUTE_ARGS) -allow_congestion] >= 0 && [info commands ::stock_global_route] eq "" } {
  rename ::global_route ::stock_global_route
  proc ::global_route { args } {
    if { [lsearch -exact $args -end_incremental] >= 0 && [lsearch -exact $args -allow_congestion] < 0 } {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::stock_global_route {*}$args]
  }
}
