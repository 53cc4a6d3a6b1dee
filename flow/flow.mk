FLOW_HOME ?= $(error FLOW_HOME must point at the flow directory of OpenROAD-flow-scripts)
NUM_CORES ?= 4
FLOW_VARIANT ?= base
PART_WORK ?= $(CURDIR)/build/flow/attn_part
TILE_WORK ?= $(CURDIR)/build/flow/attn_tile

PART_RESULTS_DIR = $(PART_WORK)/results/asap7/attn_part/$(FLOW_VARIANT)
# The ECO round on the routed partition and every view that the tile reads
# live in a flow variant of their own.
PART_ECO_VARIANT = eco
PART_ECO_DIR = $(PART_WORK)/results/asap7/attn_part/$(PART_ECO_VARIANT)
TILE_RESULTS_DIR = $(TILE_WORK)/results/asap7/attn_tile/$(FLOW_VARIANT)
PART_PLACED_ODB = $(PART_RESULTS_DIR)/3_place.odb
PART_GP_ODB = $(PART_RESULTS_DIR)/3_3_place_gp.odb
TILE_PLACED_ODB = $(TILE_RESULTS_DIR)/3_place.odb
TILE_SYNTH_V = $(TILE_RESULTS_DIR)/1_2_yosys.v

# The platform sets DONT_USE_CELLS with '=', so the list must come from the
# command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

# The stock flow's stage rules are not safe in parallel (its 2_floorplan.sdc
# was wanted before 2_1_floorplan.sdc existed), so it runs serially inside a
# parallel make.
PART_MAKE = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/attn_part/config.mk WORK_HOME=$(PART_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"
# The tile is laid out against the views of the partition's own final stage,
# so that it need not wait for the partition's repair round; its repair
# round then reads the views of that round (TILE_ECO_ROUND).
PART_BASE_DIR = $(PART_WORK)/results/asap7/attn_part/base
TILE_MAKE = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/attn_tile/config.mk WORK_HOME=$(TILE_WORK) \
  PART_RESULTS=$(PART_BASE_DIR) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: part-synth part-floorplan part-place part-cts part-route part-final part-eco part-eco2 part-eco3 part-eco4 part-views part-abstract part-abstract-placed part-report part-gp tile-netlist
PART_ECO_MAKE = $(PART_MAKE) FLOW_VARIANT=$(PART_ECO_VARIANT)
.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-eco tile-eco1 tile-views tile-report

part-synth:
	$(PART_MAKE) synth

part-floorplan: part-synth
	$(PART_MAKE) floorplan

part-place: part-floorplan
	$(PART_MAKE) place

# the landing checks stop at global placement
part-gp: part-floorplan
	$(PART_MAKE) $(PART_GP_ODB)

part-cts: part-place
	$(PART_MAKE) cts

part-route: part-cts
	$(PART_MAKE) route

part-final: part-route
	$(PART_MAKE) finish

# last setup and hold misses and unbuffered output ports, mended on the
# routed database by edits, a route of the edited nets, an extraction and
# threshold-voltage changes
# The route of every net after the same edits took the mended RTL's
# partition from an estimate of +12.3 ps of setup and +4.0 ps of hold to
# -66.2 ps and -33.3 ps (part-eco-13), so only the edited nets are routed
# again, by an incremental global route, and the other wires keep the
# delays that the edit read. The clock nets lose their double spacing
# first, as in the partial routes before the stall mend (part-eco-9,
# part-eco-10). The figures of this round and the next two were read with
# 61 of this round's new nets unrouted (part-signoff-4), which the mended
# part_eco.tcl is to route (not yet run).
# On the earlier outline this round left clock pins at 72 ps at SS (64.9 ps
# at TT, against 60) with a limit of 62 ps at SS (part-signoff-2), so the
# limit is 58 ps, as in the later rounds there. Registers that launch most of
# the misses take their clock one tree level earlier (part-eco-5), capturing
# flops of the last misses move to SLVT, and the flavor pass speeds up the
# drivers of pins over 320 ps (part-eco-5).
ECO_SETTINGS = ECO_PORT_BUFFER=BUFx4_ASAP7_75t_R ECO_CLOCK_SLEW=58 ECO_SETUP_MARGIN=8 ECO_HOLD_MARGIN=5 ECO_HOLD_CELL=HB1xp67_ASAP7_75t_R \
  ECO_ROUND=eco ECO_INPUT=6_0_eco_in ECO_INPUT_SPEF=6_0_eco_in.spef ECO_REROUTE=edited ECO_CLEAR_NDR=1 \
  ECO_SETUP_FLOPS=1 ECO_LAUNCH_SETUP=30 ECO_LAUNCH_ENDPOINTS=10 ECO_VT_SLEW_LIMIT=320 ECO_VT_OUTPUT=6_0_eco_vt
# The round is a file target, so that the views and the tile's repair round
# that read it can be made from a clean checkout.
PART_ECO_GDS = $(PART_ECO_DIR)/6_final.gds
part-eco: $(PART_ECO_GDS)
$(PART_ECO_GDS): $(PART_BASE_DIR)/6_final.odb
	mkdir -p $(PART_ECO_DIR)
	cp $(PART_RESULTS_DIR)/6_final.odb $(PART_ECO_DIR)/6_0_eco_in.odb
	cp $(PART_RESULTS_DIR)/6_final.sdc $(PART_ECO_DIR)/6_0_eco_in.sdc
	cp $(PART_RESULTS_DIR)/6_final.spef $(PART_ECO_DIR)/6_0_eco_in.spef
	cp $(PART_RESULTS_DIR)/6_final.sdc $(PART_ECO_DIR)/5_route.sdc
	$(PART_ECO_MAKE) $(ECO_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/part_eco_edit.tcl RUN_LOG_NAME_STEM=6_0_eco_edit
	$(PART_ECO_MAKE) $(ECO_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/part_eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(PART_ECO_MAKE) $(ECO_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/part_eco_rcx.tcl RUN_LOG_NAME_STEM=6_0_eco_rcx
	$(PART_ECO_MAKE) $(ECO_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/part_eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt
	cp $(PART_ECO_DIR)/6_0_eco_vt.odb $(PART_ECO_DIR)/6_1_fill.odb
	cp $(PART_ECO_DIR)/6_0_eco_vt.sdc $(PART_ECO_DIR)/6_1_fill.sdc
	$(PART_ECO_MAKE) do-6_final.sdc do-6_report do-gds

# a round of the tile's repair script on a routed partition round: name,
# the input round's results, the settings' variable, added prerequisites
define PART_REPAIR_ROUND
$(PART_WORK)/results/asap7/attn_part/$(1)/6_final.gds: $(2)/6_final.gds $(4)
	mkdir -p $(PART_WORK)/results/asap7/attn_part/$(1)
	cp $(2)/6_final.odb $(PART_WORK)/results/asap7/attn_part/$(1)/6_0_eco_in.odb
	cp $(2)/6_final.sdc $(PART_WORK)/results/asap7/attn_part/$(1)/6_0_eco_in.sdc
	cp $(2)/6_final.spef $(PART_WORK)/results/asap7/attn_part/$(1)/6_0_eco_in.spef
	cp $(2)/6_final.sdc $(PART_WORK)/results/asap7/attn_part/$(1)/5_route.sdc
	$$(PART_MAKE) FLOW_VARIANT=$(1) $$($(3)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$$(PART_MAKE) FLOW_VARIANT=$(1) $$($(3)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/part_eco_rcx.tcl RUN_LOG_NAME_STEM=6_0_eco_rcx
	$$(PART_MAKE) FLOW_VARIANT=$(1) $$($(3)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/part_eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt
	$$(PART_MAKE) FLOW_VARIANT=$(1) do-6_final.sdc do-6_report do-gds
endef

# Later rounds on the routed partition use PART_REPAIR_ROUND and are added
# for what a routed result calls for. The rounds that mended the layout of
# the RTL before the stall mend stand in flow/rounds_before_stall_mend.mk,
# which the flow does not include.
# A second round for the hold misses and slow clock pins that the first
# round left (part-eco-14: hold -3.9 ps at FF on u_result scan hops after
# its flavor pass; 16 clock pins over 60 ps at TT, up to 79.7 ps, on one
# u_result segment-clock leaf whose driver lies 25 to 36 um from them).
# Slow leaves get a clock buffer at the centre of their slow pins, judged at
# 50 ps at SS, because before the mend a limit of 58 ps on the edit ended at
# 64.9 ps at TT (part-signoff-3). Delay cells follow, with the hold margin
# of 5 ps for the 4 to 6 ps that a block's hold loses in flat timing; a
# margin of 8 ps put 567 delay cells in and stopped the route on DRT-1231
# (part-eco-11). Only the edited nets are routed again (part-eco-10).
PART_ECO2_DIR = $(PART_WORK)/results/asap7/attn_part/eco2
PART_ECO2_MAKE = $(PART_MAKE) FLOW_VARIANT=eco2
PART_ECO2_SETTINGS = ECO_ROUND=eco ECO_INPUT=6_0_eco_in ECO_PREFIX=eco2 ECO_SETUP_MARGIN=0 \
  ECO_SLEW_LIMIT=320 ECO_SLEW_MARGIN=5 ECO_REPEATER=BUFx4f_ASAP7_75t_L ECO_REPEATER_LOADS=16 ECO_CLOCK_SLEW=50 \
  ECO_HOLD_MARGIN=5 ECO_HOLD_STEP=15 ECO_HOLD_SETUP_GUARD=20 ECO_REROUTE=edited \
  ECO_HOLD_CELLS="HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R" \
  ECO_DRC_REPORT_STEP=1 ECO_CLEAR_NDR=1 ECO_VT_SLEW_LIMIT=320 ECO_VT_OUTPUT=6_1_fill
$(eval $(call PART_REPAIR_ROUND,eco2,$(PART_ECO_DIR),PART_ECO2_SETTINGS))

part-eco2: $(PART_ECO2_DIR)/6_final.gds

# A third round for the hold misses that the second round's route left at
# FF (part-eco-15: -3.2 ps on u_result scan hops after its flavor pass; the
# routed clock leaves read about 15 ps later than the edit's estimate, in
# both rounds). Delay cells alone, so that no clock wire changes, as the
# third round before the mend (part-eco-10).
PART_ECO3_DIR = $(PART_WORK)/results/asap7/attn_part/eco3
PART_ECO3_MAKE = $(PART_MAKE) FLOW_VARIANT=eco3
PART_ECO3_SETTINGS = $(subst ECO_CLOCK_SLEW=50,,$(subst ECO_PREFIX=eco2,ECO_PREFIX=eco3,$(PART_ECO2_SETTINGS)))
$(eval $(call PART_REPAIR_ROUND,eco3,$(PART_ECO2_DIR),PART_ECO3_SETTINGS))

part-eco3: $(PART_ECO3_DIR)/6_final.gds

# A fourth round for the clock pins that the second round's route left slow
# (part-signoff-5: 13 pins of one u_result segment-clock leaf at 79.7 ps at
# TT, 67 to 83 ps at SS on the last round's extraction). The second round
# had given that leaf's driver two sizes more for 5 pins over 50 ps at SS,
# and the route of the edited leaf net slowed its far pins. This round
# judges the leaves on their routed wires, with the second round's
# settings: clock buffers on slow pins, then delay cells.
PART_ECO4_DIR = $(PART_WORK)/results/asap7/attn_part/eco4
PART_ECO4_MAKE = $(PART_MAKE) FLOW_VARIANT=eco4
PART_ECO4_SETTINGS = $(subst ECO_PREFIX=eco2,ECO_PREFIX=eco4,$(PART_ECO2_SETTINGS))
$(eval $(call PART_REPAIR_ROUND,eco4,$(PART_ECO3_DIR),PART_ECO4_SETTINGS))

part-eco4: $(PART_ECO4_DIR)/6_final.gds

# The last round's views serve the tile's final stage, both sign-off runs
# and the own checks; the first round's views serve the tile's repair edit
# and route.
PART_FINAL_DIR = $(PART_ECO4_DIR)
PART_FINAL_MAKE = $(PART_ECO4_MAKE)
PART_ECO_VIEWS = $(PART_ECO_DIR)/attn_part_typ.lib
PART_VIEWS = $(PART_FINAL_DIR)/attn_part_typ.lib

part-views: $(PART_VIEWS)

# each round's views, made once its database stands (part-abstract runs
# the first round again first)
$(PART_ECO_VIEWS): $(PART_ECO_GDS)
	$(call PART_VIEW,slow)
	$(call PART_VIEW,fast)
	$(call PART_VIEW,typ)

$(PART_VIEWS): $(PART_FINAL_DIR)/6_final.gds
	$(call LEVEL_VIEW,$(PART_FINAL_MAKE),slow)
	$(call LEVEL_VIEW,$(PART_FINAL_MAKE),fast)
	$(call LEVEL_VIEW,$(PART_FINAL_MAKE),typ)

# one session a corner, so that each view keeps its own clock-to-output;
# part_view_min.tcl then adds each output's early clock-to-output, in a
# session of the same corner
LEVEL_VIEW = $(1) CORNERS=$(2) do-generate_abstract && \
  $(1) CORNERS=$(2) run RUN_SCRIPT=$(CURDIR)/flow/scripts/part_view_min.tcl RUN_LOG_NAME_STEM=view_min_$(2)
PART_VIEW = $(call LEVEL_VIEW,$(PART_ECO_MAKE) $(2),$(1))

part-abstract: part-eco
	$(call PART_VIEW,slow)
	$(call PART_VIEW,fast)
	$(call PART_VIEW,typ)

# The landing checks time the tile against views of the globally placed
# partition, so that they need no routed partition. part-abstract writes the
# routed views over these. The tile's netlist does not depend on the views
# (the partition is a black box in synthesis), so it is made beside them.
part-abstract-placed: part-gp
	mkdir -p $(PART_ECO_DIR)
	cp $(PART_GP_ODB) $(PART_RESULTS_DIR)/2_floorplan.sdc $(PART_ECO_DIR)/
	$(call PART_VIEW,slow,ABSTRACT_SOURCE=3_3_place_gp)
	$(call PART_VIEW,fast,ABSTRACT_SOURCE=3_3_place_gp)
	$(call PART_VIEW,typ,ABSTRACT_SOURCE=3_3_place_gp)

tile-netlist:
	$(TILE_MAKE) $(TILE_SYNTH_V)

part-report: part-final
	$(PART_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/cells_by_module.tcl
	$(PART_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/place_report.tcl REPORT_STAGE=3_place
	$(PART_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/layout_image.tcl IMAGE_STAGE=3_place
	$(PART_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/stage_report.tcl REPORT_STAGE=4_cts REPORT_CORNER=slow RUN_LOG_NAME_STEM=report_4_cts_slow
	$(PART_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/stage_report.tcl REPORT_STAGE=4_cts REPORT_CORNER=fast RUN_LOG_NAME_STEM=report_4_cts_fast
	$(PART_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/stage_report.tcl REPORT_STAGE=6_final REPORT_CORNER=slow RUN_LOG_NAME_STEM=report_6_final_slow
	$(PART_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/stage_report.tcl REPORT_STAGE=6_final REPORT_CORNER=fast RUN_LOG_NAME_STEM=report_6_final_fast
	$(PART_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_report.tcl RUN_LOG_NAME_STEM=report_route
	$(PART_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/layout_image.tcl IMAGE_STAGE=6_final RUN_LOG_NAME_STEM=report_image

# views of the partition's own final stage, one session a corner
PART_BASE_VIEWS = $(PART_BASE_DIR)/attn_part_typ.lib
$(PART_BASE_VIEWS): $(PART_BASE_DIR)/6_final.odb
	$(call LEVEL_VIEW,$(PART_MAKE) FLOW_VARIANT=base,slow)
	$(call LEVEL_VIEW,$(PART_MAKE) FLOW_VARIANT=base,fast)
	$(call LEVEL_VIEW,$(PART_MAKE) FLOW_VARIANT=base,typ)

$(PART_BASE_DIR)/6_final.odb:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) part-final

tile-synth: $(PART_BASE_VIEWS)
	$(TILE_MAKE) synth

tile-floorplan: tile-synth
	$(TILE_MAKE) floorplan

tile-place: tile-floorplan
	$(TILE_MAKE) place

# The stages after placement start from the tile's results on disk, so a
# current partition and placement are not built again.
TILE_CTS_ODB = $(TILE_RESULTS_DIR)/4_cts.odb
TILE_ROUTE_ODB = $(TILE_RESULTS_DIR)/5_route.odb
TILE_FINAL_GDS = $(TILE_RESULTS_DIR)/6_final.gds

$(TILE_PLACED_ODB):
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) tile-place

$(TILE_CTS_ODB): $(TILE_PLACED_ODB)
	$(TILE_MAKE) do-cts

$(TILE_ROUTE_ODB): $(TILE_CTS_ODB)
	$(TILE_MAKE) do-route

$(TILE_FINAL_GDS): $(TILE_ROUTE_ODB)
	$(TILE_MAKE) do-finish
	$(TILE_MAKE) do-gds

# Last setup, hold and slew misses of the routed tile, mended on its own
# extraction in rounds, each in a flow variant of its own whose final report
# and GDS the next round starts from: edits, a route, an extraction of the
# result and flavor changes on it, as in the partition's round. A round's
# arguments are its variant, the folder of the results it starts from, the
# name of its settings and, where it reads other partition views than the
# layout did, their folder. A fifth argument puts that folder's partition
# abstract in place of the one in the tile database first, for a partition
# that was routed again (tile_part_master.tcl). Its copy under another name
# stays out of the results folder, whose LEF files the GDS merge reads all.
# A sixth argument names the partition round whose views and GDS the final
# report and the GDS merge read, where a later partition round that keeps
# the abstract followed the one that the edits and the route read.
TILE_ECO_RESULTS = $(TILE_WORK)/results/asap7/attn_tile
define TILE_ECO_ROUND
$(TILE_ECO_RESULTS)/$(1)/6_final.gds: $(TILE_ECO_RESULTS)/$(1)/6_1_fill.odb
	$$(TILE_MAKE) FLOW_VARIANT=$(1)$(if $(or $(6),$(4)), PART_RESULTS=$(or $(6),$(4))) do-6_final.sdc do-6_report do-gds

$(TILE_ECO_RESULTS)/$(1)/6_1_fill.odb: $(2)/6_final.gds
	mkdir -p $(TILE_ECO_RESULTS)/$(1)
	cp $(2)/6_final.odb $(TILE_ECO_RESULTS)/$(1)/6_0_eco_in.odb
	cp $(2)/6_final.sdc $(TILE_ECO_RESULTS)/$(1)/6_0_eco_in.sdc
	cp $(2)/6_final.spef $(TILE_ECO_RESULTS)/$(1)/6_0_eco_in.spef
	cp $(2)/6_final.sdc $(TILE_ECO_RESULTS)/$(1)/5_route.sdc
	$(if $(5),mkdir -p $(TILE_ECO_RESULTS)/$(1)/part_abstract)
	$(if $(5),cp $(4)/attn_part.lef $(TILE_ECO_RESULTS)/$(1)/part_abstract/attn_part_$(notdir $(4)).lef)
	$(if $(5),$$(TILE_MAKE) FLOW_VARIANT=$(1) PART_RESULTS=$(4) ECO_INPUT=6_0_eco_in PART_MASTER=attn_part PART_LEF=$(TILE_ECO_RESULTS)/$(1)/part_abstract/attn_part_$(notdir $(4)).lef run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_part_master.tcl RUN_LOG_NAME_STEM=6_0_eco_master)
	$$(TILE_MAKE) FLOW_VARIANT=$(1)$(if $(4), PART_RESULTS=$(4)) $$($(3))$(if $(5), ECO_EXTRA_NETS=$(TILE_ECO_RESULTS)/$(1)/6_0_eco_master_nets.txt) run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$$(TILE_MAKE) FLOW_VARIANT=$(1)$(if $(4), PART_RESULTS=$(4)) $$($(3)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/part_eco_rcx.tcl RUN_LOG_NAME_STEM=6_0_eco_rcx
	$$(TILE_MAKE) FLOW_VARIANT=$(1)$(if $(4), PART_RESULTS=$(4)) $$($(3)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/part_eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt
endef

# first round: every cell of a path below 10 ps to SLVT, slow edges, slow
# clock leaves, delay cells for hold, and the signal nets near the edits
# routed again, against the views of the partition's repair round, whose
# abstract replaces the one that the tile was laid out against
# Clock leaves over 50 ps at SS get a larger driver or a buffer of their own.
# Before the stall mend the round left three spine clock pins at 87.2 ps at
# TT against 60 (tile-signoff-1), and in the partition a limit of 58 ps at SS
# on the edit ended at 64.9 ps at TT after the route (part-signoff-3).
# Before the mend the route of every net moved hold by up to 18 ps from the
# edit's estimate and left -13.5 ps at FF with a hold margin of 5 ps
# (tile-eco-7), where a route of the signal nets within 10 um of the edits,
# which keeps the clock wires, held it to 6 ps (tile-eco-8). This round
# therefore routes the nets near the edits, with a margin of 10 ps. On the
# routed tile of the mended RTL a margin of 15 ps took the edit's setup
# estimate from -4.3 ps to -2.2 ns, and 10 ps left it at -4.3 ps
# (tile-eco-9).
TILE_ECO_SETTINGS = ECO_ROUND=eco ECO_INPUT=6_0_eco_in ECO_SETUP_MARGIN=10 ECO_CLOCK_SLEW=50 ECO_CLOCK_BUFFER=BUFx12f_ASAP7_75t_SL \
  ECO_SLEW_LIMIT=320 ECO_SLEW_MARGIN=10 ECO_REPEATER=BUFx4f_ASAP7_75t_L \
  ECO_HOLD_MARGIN=10 ECO_HOLD_STEP=15 ECO_HOLD_SETUP_GUARD=20 ECO_REROUTE=near ECO_REROUTE_DISTANCE=10 \
  ECO_HOLD_CELLS="HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R" \
  ECO_VT_OUTPUT=6_1_fill
# The edits and the route read the partition's first round, and the final
# stage its last, whose rounds route only their own edited nets.
$(eval $(call TILE_ECO_ROUND,eco,$(TILE_RESULTS_DIR),TILE_ECO_SETTINGS,$(PART_ECO_DIR),master,$(PART_FINAL_DIR)))
$(TILE_ECO_RESULTS)/eco/6_1_fill.odb: $(PART_ECO_VIEWS)
$(TILE_ECO_RESULTS)/eco/6_final.gds: $(PART_VIEWS)

# Later rounds use TILE_ECO_ROUND and are added for what a routed result
# calls for. The second round of the layout of the RTL before the stall
# mend (tile-eco-8) stands in flow/rounds_before_stall_mend.mk.
# Second round, for what the first left (tile-eco-11): hold -38.6 ps at FF
# on two u_xbar/rsp_data_n registers behind a clock buffer of the first
# round that its leaf fed over 94 um of wire, and setup -7.7 ps into
# u_bank_write/bank_wr_data_n[755] through an OR2x2 with a 102 ps edge and
# an LVT capture register. The buffer is fed from the leaf's own driver, 6 um
# away; the path gets an SLVT register and, of its drivers each tried one
# size up, the one that gains most; delay cells take the hold misses left,
# with the partition's margin of 5 ps. No clock leaf is judged again.
# Only the edited nets are routed again, as in the
# partition's later rounds, and the signal nets of one u_res register: every
# detailed route of the first round's database, with or without edits,
# ripped up that register's scan-enable net and stopped on DRT-1231 at its
# pin (tile-eco-12). The edit reads the partition's last round, whose
# abstract replaces the first round's.
TILE_ECO2_SETTINGS = ECO_ROUND=eco ECO_INPUT=6_0_eco_in ECO_PREFIX=eco2 \
  ECO_SETUP_MARGIN=10 ECO_SETUP_CAPTURE=1 ECO_SETUP_SIZE=1 ECO_CLOCK_FEED_DISTANCE=40 ECO_CLOCK_FEED_NEAR=10 \
  ECO_SLEW_LIMIT=320 ECO_SLEW_MARGIN=5 ECO_SLEW_BLOCK_PINS=0 ECO_REPEATER=BUFx4f_ASAP7_75t_L ECO_REPEATER_LOADS=16 \
  ECO_HOLD_MARGIN=5 ECO_HOLD_STEP=15 ECO_HOLD_SETUP_GUARD=20 ECO_REROUTE=edited \
  ECO_REROUTE_CELLS="u_res/g_engine[0].u_buffer/g_word[0].stored[41]" \
  ECO_HOLD_CELLS="HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R" \
  ECO_VT_OUTPUT=6_1_fill
$(eval $(call TILE_ECO_ROUND,eco2,$(TILE_ECO_RESULTS)/eco,TILE_ECO2_SETTINGS,$(PART_FINAL_DIR),master))
$(TILE_ECO_RESULTS)/eco2/6_1_fill.odb: $(PART_VIEWS)

TILE_FINAL_DIR = $(TILE_ECO_RESULTS)/eco2
TILE_FINAL_ECO_GDS = $(TILE_FINAL_DIR)/6_final.gds
TILE_FINAL_ECO_MAKE = $(TILE_MAKE) FLOW_VARIANT=eco2 PART_RESULTS=$(PART_FINAL_DIR)

tile-eco: $(TILE_FINAL_ECO_GDS)

tile-eco1: $(TILE_ECO_RESULTS)/eco/6_final.gds

tile-cts: $(TILE_CTS_ODB)

tile-route: $(TILE_ROUTE_ODB)

tile-final: $(TILE_FINAL_GDS)

# hand-off views of the tile, made as the partition's are

tile-views: $(TILE_FINAL_ECO_GDS)
	$(call LEVEL_VIEW,$(TILE_FINAL_ECO_MAKE),slow)
	$(call LEVEL_VIEW,$(TILE_FINAL_ECO_MAKE),fast)
	$(call LEVEL_VIEW,$(TILE_FINAL_ECO_MAKE),typ)

tile-report: $(TILE_FINAL_GDS)
	$(TILE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/cells_by_module.tcl
	$(TILE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/place_report.tcl REPORT_STAGE=3_place
	$(TILE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/layout_image.tcl IMAGE_STAGE=3_place
	$(TILE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_report.tcl REPORT_STAGE=4_cts CORNERS=slow RUN_LOG_NAME_STEM=tile_report_4_cts_slow
	$(TILE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_report.tcl REPORT_STAGE=4_cts CORNERS=fast RUN_LOG_NAME_STEM=tile_report_4_cts_fast
	$(TILE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_report.tcl REPORT_STAGE=6_final CORNERS=slow RUN_LOG_NAME_STEM=tile_report_6_final_slow
	$(TILE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_report.tcl REPORT_STAGE=6_final CORNERS=fast RUN_LOG_NAME_STEM=tile_report_6_final_fast
	$(TILE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_route_report.tcl RUN_LOG_NAME_STEM=tile_route_report
	$(TILE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_layout_image.tcl RUN_LOG_NAME_STEM=tile_layout_image
