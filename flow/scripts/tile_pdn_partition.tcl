# M7 over the partitions, added to the partition grid of tile_pdn.tcl
# A partition's current enters the tile's grid through the M7 straps that
# cross its M6 supply pins. With one 0.544 um strap of each rail every
# 10.8 um the drop at those pins reached 2.63% on VDD (tile-route-3). The
# tile routes almost nothing over a partition on M7 (170 um of 111,000 um in
# tile-eco-1), so a strap of each rail every 2.7 um there costs no tracks
# that it uses. 0.544 um is the widest M7 strap in the width table.
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 1.0
add_pdn_connect -grid partition -layers {M7 M8}
