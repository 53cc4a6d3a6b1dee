# The stage routes the nets that power recovery changed once more with
# -end_incremental, without GLOBAL_ROUTE_ARGS, so an overflow that the first
# route leaves to the detailed router stops the stage there (GRT-0116,
# tile-route-1). The incremental routes get the same allowance.
if {[info commands ::tile_global_route_stock] eq ""} {
  rename ::global_route ::tile_global_route_stock
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::tile_global_route_stock {*}$args]
  }
}
