add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# spine and channel grid
# M5 and M6 stop at the partitions, whose abstracts block M1 to M6.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# upper grid over the whole tile
# M8 and M9 straps are 2 um wide, the deck's widest, and each rail has one
# every 12.5 um on M8 and every 25 um on M9. With 1.6 um straps at 25 and
# 50 um the partitions' supply pins stood 3.2% (VSS) and 3.9% (VDD) below
# the bumps, most of it in the lateral run of M8 and M9 (0.4 ohm a square)
# over a partition's 82 mA (tile-route-2, bumps on the crossings).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 4.25 -pitch 12.5 -offset 5.25
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 10.5 -pitch 25.0 -offset 11.5

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays stand 34 nm apart against the deck's 45 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# default V8 arrays fail the GDS wire check
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions, joined from M7 to their M6 supply pins
define_pdn_grid -name partition -voltage_domains CORE -macro -cells attn_part \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
# A partition's current enters the tile's grid through the M7 straps that
# cross its M6 supply pins. With one 0.544 um strap of each rail every
# 10.8 um the drop at those pins reached 2.63% on VDD (tile-route-3); with
# a strap of each rail every 2.7 um over the partitions, which the second
# repair round on the earlier outline built, it read 1.68% (tile-eco-2). The tile routes almost nothing over a partition on M7
# (170 um of 111,000 um in tile-eco-1), so these straps cost no tracks that
# it uses. 0.544 um is the widest M7 strap in the width table.
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 1.0
add_pdn_connect -grid partition -layers {M7 M8}
