# After the first route the stage runs an incremental route around power
# recovery, which the tile does not use (no repair after global route, no
# power recovery, and the platform has no antenna diode). That incremental
# route ignores GLOBAL_ROUTE_ARGS and stopped the stage on GRT-0116 at the
# overflow that the first route leaves to the detailed router; given
# -allow_congestion, it was followed by EST-0005 (tile-route-1). The tile
# therefore skips the incremental pair.
if {[info commands ::tile_global_route_stock] eq ""} {
  rename ::global_route ::tile_global_route_stock
  proc ::global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      puts "tile: incremental global route skipped, nothing was changed since the first route"
      return
    }
    uplevel 1 [list ::tile_global_route_stock {*}$args]
  }
}
