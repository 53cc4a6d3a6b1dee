set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline at the planned utilization
set utilization [expr {$::env(PART_UTILIZATION) / 100.0}]
set aspect $::env(PART_ASPECT)
set core_area [expr {($cell_area * $::env(PART_GROWTH) + $macro_area) / $utilization}]
set site_width 0.054
set row_height 0.27
if {[info exists ::env(PART_CORE_WIDTH)] && $::env(PART_CORE_WIDTH) ne ""} {
  # the outline fixed at RTL freeze from the routed partition's area
  set core_width $::env(PART_CORE_WIDTH)
  set core_height $::env(PART_CORE_HEIGHT)
  if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6
      || abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
    utl::error FLW 988 "fixed core $core_width x $core_height um is not on the site and row grid"
  }
  puts [format "outline: fixed core; the synthesized area with growth %.2f would fill %.1f%% of it" \
    $::env(PART_GROWTH) [expr {100.0 * ($cell_area * $::env(PART_GROWTH) + $macro_area) / ($core_width * $core_height)}]]
} else {
  set core_width [expr {$site_width * round(sqrt($core_area / $aspect) / $site_width)}]
  set core_height [expr {$row_height * round($core_width * $aspect / $row_height)}]
}

set margin $::env(PART_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "outline: cells %.1f um2, macros %.1f um2, growth %.2f, utilization %.0f%%" \
  $cell_area $macro_area $::env(PART_GROWTH) $::env(PART_UTILIZATION)]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um" \
  $core_width $core_height $die_width $die_height]
