# Signal nets of two or more pins without a wire after a route. An ECO
# route that leaves one open stops its round here rather than at sign-off.
proc open_signal_nets {block} {
  set open {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open [$net getName]
    }
  }
  return $open
}

proc stop_on_open_nets {block} {
  set open [open_signal_nets $block]
  if {[llength $open]} {
    utl::error FLW 973 "[llength $open] signal nets have no wire after the route, first [lrange $open 0 4]"
  }
  puts "eco: every signal net of two or more pins has a wire"
}
