# The platform's clock wire is 51 ohm/um, and the tree is routed on M5 at 19.
set_wire_rc -clock -layer M5

# The tree builder would put the macros on a tree of their own, so their
# clock pins are held back and hung on the register tree afterwards.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] eq "NULL"} {
    utl::error FLW 940 "[$inst getName] has no clock net"
  }
  $iterm disconnect
  incr held
}
puts "cts: $held macro clock pins held back from the tree"
