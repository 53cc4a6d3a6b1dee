set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set master [$db findMaster attn_part]
if {$master eq "NULL"} {
  utl::error FLW 930 "no attn_part abstract loaded"
}
set part_width [expr {[$master getWidth] / double($dbu)}]
set part_height [expr {[$master getHeight] / double($dbu)}]

# two partition columns around the spine, two rows around the channel
set margin $::env(TILE_MARGIN)
set die_width [expr {2 * $margin + 2 * $part_width + $::env(TILE_SPINE)}]
set die_height [expr {2 * $margin + 2 * $part_height + $::env(TILE_CHANNEL)}]
set site_width 0.054
set row_height 0.27
set die_width [expr {$site_width * ceil($die_width / $site_width)}]
set die_height [expr {$row_height * ceil($die_height / $row_height)}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" 1.08 1.08 \
  [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]]

puts [format "outline: partition %.3f x %.3f um, tile %.3f x %.3f um" \
  $part_width $part_height $die_width $die_height]
