# Cells that the tree builder and timing repair add join no group, so the
# legalizer puts the clock buffers and delay cells of the fenced queue and
# arbiter registers just outside the fence. On the tile of run tile-place-4
# the rows beside the fence's north and south edges gained about 1,000 cells
# each in the tree step, and the global route overflowed there. Each added
# buffer or delay cell whose loads all lie in the fence joins the fence's
# group, repeatedly, so that chains and subtrees follow their registers.
proc tile_fence_join {} {
  set block [ord::get_db_block]
  set group [$block findGroup xbar_arbiter]
  if {$group eq "NULL"} {
    utl::error FLW 942 "fence group xbar_arbiter not found"
  }
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![regexp {^(clkbuf_|hold|delay)} [$inst getName]]} {
        continue
      }
      set loads 0
      set outside 0
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {$load eq $iterm} {
            continue
          }
          incr loads
          if {[[$load getInst] getGroup] ne $group} {
            incr outside
          }
        }
      }
      if {$loads > 0 && $outside == 0} {
        $group addInst $inst
        incr joined
        set changed 1
      }
    }
  }
  puts "fence: $joined added buffers and delay cells joined the fence of the queues and arbiters"
  return $joined
}
