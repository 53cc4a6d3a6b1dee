# M5 halfway between the straps of part_pdn.tcl
# The partition's drop lies below its M6 supply pins, in the M5 straps, the
# via stacks down to the M2 rails and the rails between two stacks. With one
# strap of each rail every 5.4 um it read 0.71% on VDD against the 0.5%
# share (part-signoff-2), and with one every 2.7 um 0.26% (part-ir-1, an
# estimate on the old wires). The ECO round builds the grid again with this
# second set, since the frozen floorplan keeps the first.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.0
