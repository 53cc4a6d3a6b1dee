# Repair rounds of the layout of the RTL before the stall mend: the
# partition's second to fourth rounds (part-eco-9 to part-eco-11) and the
# tile's second round (tile-eco-8). They mended that layout's own misses and
# ran as part of flow/flow.mk at commit 804bba1. The flow does not include
# this file, and the layout of the mended RTL does not read them.

# The rounds of the partition on its earlier outline (the second to the
# fifth, runs part-eco-3 to part-eco-7) mended that layout's own misses and
# are not carried over to the fixed outline, whose grid already has the
# third round's M5 straps and whose tree is balanced when it is built.
# A second round for the hold misses that the first round's route of every
# net left at FF (part-eco-8: -16.5 ps on 8 endpoints after its flavor pass,
# scan hops between u_result segments whose gated clocks lie 60 ps apart at
# FF, and one bank address register). Delay cells on those endpoints, with
# a hold margin of 5 ps for the 4 to 6 ps that a block's hold loses in flat
# timing; only the edited nets are routed again, so that no clock leaf is
# detoured, and the clock nets lose the tree's double-spacing rule, as in the
# fifth round on the earlier outline (part-eco-7).
PART_ECO2_DIR = $(PART_WORK)/results/asap7/attn_part/eco2
PART_ECO2_MAKE = $(PART_MAKE) FLOW_VARIANT=eco2
PART_ECO2_SETTINGS = ECO_ROUND=eco ECO_INPUT=6_0_eco_in ECO_PREFIX=eco2 ECO_SETUP_MARGIN=0 \
  ECO_SLEW_LIMIT=320 ECO_SLEW_MARGIN=5 ECO_REPEATER=BUFx4f_ASAP7_75t_L ECO_REPEATER_LOADS=16 ECO_CLOCK_SLEW=58 \
  ECO_HOLD_MARGIN=5 ECO_HOLD_STEP=15 ECO_HOLD_SETUP_GUARD=20 ECO_REROUTE=edited \
  ECO_HOLD_CELLS="HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R" \
  ECO_DRC_REPORT_STEP=1 ECO_CLEAR_NDR=1 ECO_VT_SLEW_LIMIT=320 ECO_VT_OUTPUT=6_1_fill
$(eval $(call PART_REPAIR_ROUND,eco2,$(PART_ECO_DIR),PART_ECO2_SETTINGS))

part-eco2: $(PART_ECO2_DIR)/6_final.gds

# A third round for the hold misses that the second round's route left at FF
# (part-eco-9: -14.0 ps on 6 scan hops in u_result). The worst was made by
# that round's own clock buffer on the far pins of a u_result leaf, which the
# routed wire made 18 ps slower than the edit's estimate, so this round
# leaves the clock alone (no ECO_CLOCK_SLEW) and adds only delay cells.
PART_ECO3_DIR = $(PART_WORK)/results/asap7/attn_part/eco3
PART_ECO3_MAKE = $(PART_MAKE) FLOW_VARIANT=eco3
PART_ECO3_SETTINGS = $(subst ECO_CLOCK_SLEW=58,,$(subst ECO_PREFIX=eco2,ECO_PREFIX=eco3,$(PART_ECO2_SETTINGS)))
$(eval $(call PART_REPAIR_ROUND,eco3,$(PART_ECO2_DIR),PART_ECO3_SETTINGS))

part-eco3: $(PART_ECO3_DIR)/6_final.gds

# A fourth round for the clock pins that the second round's clock buffers
# left over sign-off's 60 ps at TT (part-signoff-3: 16 u_result clock pins,
# up to 64.9 ps at TT and 67.3 ps at SS on the routed wires, where the
# second round's edit had estimated them below 58 ps at SS). The limit at SS
# is set 8 ps lower for that error, and the hold margin raised to 8 ps for
# the clock buffers' own error on hold (18 ps on one hop in part-eco-9).
PART_ECO4_DIR = $(PART_WORK)/results/asap7/attn_part/eco4
PART_ECO4_MAKE = $(PART_MAKE) FLOW_VARIANT=eco4
PART_ECO4_SETTINGS = $(subst ECO_HOLD_MARGIN=5,ECO_HOLD_MARGIN=8,$(subst ECO_CLOCK_SLEW=58,ECO_CLOCK_SLEW=50,$(subst ECO_PREFIX=eco2,ECO_PREFIX=eco4,$(PART_ECO2_SETTINGS))))
$(eval $(call PART_REPAIR_ROUND,eco4,$(PART_ECO3_DIR),PART_ECO4_SETTINGS))

part-eco4: $(PART_ECO4_DIR)/6_final.gds

PART_ECO4_VIEWS = $(PART_ECO4_DIR)/attn_part_typ.lib
$(PART_ECO4_VIEWS): $(PART_ECO4_DIR)/6_final.gds
	$(call LEVEL_VIEW,$(PART_ECO4_MAKE),slow)
	$(call LEVEL_VIEW,$(PART_ECO4_MAKE),fast)
	$(call LEVEL_VIEW,$(PART_ECO4_MAKE),typ)

part-eco4-views: $(PART_ECO4_VIEWS)

# the third round's views, which the tile's second round, both sign-off runs
# and the own checks read
PART_VIEWS = $(PART_ECO3_DIR)/attn_part_typ.lib
$(PART_VIEWS): $(PART_ECO3_DIR)/6_final.gds
	$(call LEVEL_VIEW,$(PART_ECO3_MAKE),slow)
	$(call LEVEL_VIEW,$(PART_ECO3_MAKE),fast)
	$(call LEVEL_VIEW,$(PART_ECO3_MAKE),typ)

# The second to the sixth rounds of the tile on the partition's earlier
# outline (runs tile-eco-2 to tile-eco-6) are not carried over: the M7
# straps over the partitions that the second round built are now in the
# tile's grid step (tile_pdn.tcl).
# Second round: the partition's last round in place of its first, and the
# hold misses that the first round's route of every net left at FF
# (tile-eco-7: -13.5 ps on about 20 spine registers that capture partition
# outputs, after its flavor pass), with delay cells, a hold margin of 5 ps
# and a route of the nets within 10 um of the edits and of those that the
# abstract's changed obstructions touch, as the fifth round on the earlier
# outline did (tile-eco-5). The partitions' input pins are left out of the
# slew repair here; the first round held them to the limit as well.
TILE_ECO2_SETTINGS = ECO_ROUND=eco ECO_INPUT=6_0_eco_in ECO_PREFIX=eco2 ECO_SETUP_MARGIN=3 \
  ECO_SLEW_LIMIT=320 ECO_SLEW_MARGIN=5 ECO_SLEW_BLOCK_PINS=0 ECO_REPEATER=BUFx4f_ASAP7_75t_L ECO_REPEATER_LOADS=16 \
  ECO_HOLD_MARGIN=5 ECO_HOLD_STEP=15 ECO_HOLD_SETUP_GUARD=20 ECO_REROUTE=near ECO_REROUTE_DISTANCE=10 \
  ECO_HOLD_CELLS="HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R" \
  ECO_VT_OUTPUT=6_1_fill
$(eval $(call TILE_ECO_ROUND,eco2,$(TILE_ECO_RESULTS)/eco,TILE_ECO2_SETTINGS,$(PART_FINAL_DIR),master))
$(TILE_ECO_RESULTS)/eco2/6_final.gds: $(PART_VIEWS)

