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
TILE_MAKE = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/attn_tile/config.mk WORK_HOME=$(TILE_WORK) \
  PART_RESULTS=$(PART_ECO_DIR) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: part-synth part-floorplan part-place part-cts part-route part-final part-eco part-eco2 part-eco3 part-eco4 part-eco5 part-views part-abstract part-abstract-placed part-report part-gp tile-netlist
PART_ECO_MAKE = $(PART_MAKE) FLOW_VARIANT=$(PART_ECO_VARIANT)
.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-eco tile-views tile-report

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
# routed database in two rounds of edits, routing, extraction and
# threshold-voltage changes
ECO_SETTINGS = ECO_PORT_BUFFER=BUFx4_ASAP7_75t_R ECO_CLOCK_SLEW=62 ECO_SETUP_MARGIN=8 ECO_HOLD_MARGIN=5 ECO_HOLD_CELL=HB1xp67_ASAP7_75t_R \
  ECO_ROUND=eco ECO_INPUT=6_0_eco_in ECO_INPUT_SPEF=6_0_eco_in.spef ECO_REROUTE=all ECO_VT_OUTPUT=6_0_eco_vt
# The first round's full reroute left clock pins at 72 ps at the slow corner
# (64.9 ps at the typical one, against 60) and one scan hop 8 ps short of
# hold (part-signoff-2). The second round's clock limit is taken at the slow
# corner, which the flow loads, with room for the typical one. Its partial
# reroutes stopped three times on DRT-1231 at pins far from every edit
# (part-eco-3), so it routes every signal net afresh, as the first round
# does. The second round is not yet part of part-eco.
ECO2_SETTINGS = ECO_PORT_BUFFER=BUFx4_ASAP7_75t_R ECO_CLOCK_SLEW=58 ECO_SETUP_MARGIN=8 ECO_HOLD_MARGIN=5 ECO_HOLD_CELL=HB1xp67_ASAP7_75t_R \
  ECO_ROUND=eco2 ECO_INPUT=6_0_eco2_in ECO_INPUT_SPEF=6_0_eco2_in.spef ECO_REROUTE=all \
  ECO_SETUP_FLOPS=1 ECO_VT_OUTPUT=6_1_fill
part-eco: part-final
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

# a second round on the first round's results, which it takes from the first
# round's own output, so that it can run again; the flavor changes leave the
# wires, so the first round's extraction still serves
part-eco2:
	cp $(PART_ECO_DIR)/6_0_eco_vt.odb $(PART_ECO_DIR)/6_0_eco2_in.odb
	cp $(PART_ECO_DIR)/6_0_eco_vt.sdc $(PART_ECO_DIR)/6_0_eco2_in.sdc
	cp $(PART_ECO_DIR)/6_0_eco_route.spef $(PART_ECO_DIR)/6_0_eco2_in.spef
	$(PART_ECO_MAKE) $(ECO2_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/part_eco_edit.tcl RUN_LOG_NAME_STEM=6_0_eco2_edit
	$(PART_ECO_MAKE) $(ECO2_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/part_eco.tcl RUN_LOG_NAME_STEM=6_0_eco2
	$(PART_ECO_MAKE) $(ECO2_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/part_eco_rcx.tcl RUN_LOG_NAME_STEM=6_0_eco2_rcx
	$(PART_ECO_MAKE) $(ECO2_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/part_eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco2_vt
	$(PART_ECO_MAKE) do-6_final.sdc do-6_report do-gds

# A third round on the first round's result, in a variant of its own: the
# second round's edits, an earlier clock for the two registers that launch
# most of the last setup misses (-6.9 ps at three u_result segments in
# part-signoff-2), and M5 straps of each rail every 2.7 um in place of
# 5.4 um for the drop below the supply pins (0.71% against 0.5%), built
# again before the full reroute (part-eco-5).
PART_ECO3_DIR = $(PART_WORK)/results/asap7/attn_part/eco3
PART_ECO3_MAKE = $(PART_MAKE) FLOW_VARIANT=eco3
ECO3_SETTINGS = ECO_PORT_BUFFER=BUFx4_ASAP7_75t_R ECO_CLOCK_SLEW=58 ECO_SETUP_MARGIN=8 ECO_HOLD_MARGIN=5 ECO_HOLD_CELL=HB1xp67_ASAP7_75t_R \
  ECO_ROUND=eco3 ECO_INPUT=6_0_eco3_in ECO_INPUT_SPEF=6_0_eco3_in.spef ECO_REROUTE=all \
  ECO_SETUP_FLOPS=1 ECO_LAUNCH_SETUP=30 ECO_LAUNCH_ENDPOINTS=10 \
  ECO_GRID=$(CURDIR)/flow/scripts/part_pdn_dense.tcl ECO_VT_SLEW_LIMIT=320 ECO_VT_OUTPUT=6_1_fill
$(PART_ECO_DIR)/6_0_eco_vt.odb:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) part-eco

$(PART_ECO3_DIR)/6_final.gds: $(PART_ECO_DIR)/6_0_eco_vt.odb
	mkdir -p $(PART_ECO3_DIR)
	cp $(PART_ECO_DIR)/6_0_eco_vt.odb $(PART_ECO3_DIR)/6_0_eco3_in.odb
	cp $(PART_ECO_DIR)/6_0_eco_vt.sdc $(PART_ECO3_DIR)/6_0_eco3_in.sdc
	cp $(PART_ECO_DIR)/6_0_eco_route.spef $(PART_ECO3_DIR)/6_0_eco3_in.spef
	cp $(PART_ECO_DIR)/5_route.sdc $(PART_ECO3_DIR)/5_route.sdc
	$(PART_ECO3_MAKE) $(ECO3_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/part_eco_edit.tcl RUN_LOG_NAME_STEM=6_0_eco3_edit
	$(PART_ECO3_MAKE) $(ECO3_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/part_eco.tcl RUN_LOG_NAME_STEM=6_0_eco3
	$(PART_ECO3_MAKE) $(ECO3_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/part_eco_rcx.tcl RUN_LOG_NAME_STEM=6_0_eco3_rcx
	$(PART_ECO3_MAKE) $(ECO3_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/part_eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco3_vt
	$(PART_ECO3_MAKE) do-6_final.sdc do-6_report do-gds

part-eco3: $(PART_ECO3_DIR)/6_final.gds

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

# A fourth round for the edges that the third round's reroute left slow: one
# select net in u_result at 328 ps against 320 ps on 8 of its 37 loads, at
# FF as at SS, so the wire and not the driver sets the edge, and 10 u_result
# clock pins at 69.9 ps at TT against 60 ps. Repeaters for groups of the
# select's loads and clock buffers for the slow clock pins (60 ps at the
# slow corner, about 54 ps at TT), with the tile's repair script. A route
# of the nets within 10 um of the edits stopped on DRT-1231 at a register
# input far from them (part-eco-5), so every net is routed afresh, and
# routing stays 0.27 um clear of the north and south edges, where the third
# round's wires had grown the abstract's obstructions past those that the
# tile was routed against. With these settings (part-eco-6) the keep-out
# held and the two misses were mended, but the global route's detours took
# one clock leaf 2.2 times as far and hold missed by 23 ps at FF, so the
# round is not used.
PART_ECO4_DIR = $(PART_WORK)/results/asap7/attn_part/eco4
PART_ECO4_MAKE = $(PART_MAKE) FLOW_VARIANT=eco4
PART_ECO4_SETTINGS = ECO_ROUND=eco ECO_INPUT=6_0_eco_in ECO_PREFIX=eco4 ECO_SETUP_MARGIN=0 \
  ECO_SLEW_LIMIT=320 ECO_SLEW_MARGIN=5 ECO_REPEATER=BUFx4f_ASAP7_75t_L ECO_REPEATER_LOADS=16 ECO_CLOCK_SLEW=60 \
  ECO_HOLD_MARGIN=0 ECO_HOLD_STEP=15 ECO_HOLD_SETUP_GUARD=20 ECO_REROUTE=all ECO_EDGE_KEEPOUT=0.27 \
  ECO_HOLD_CELLS="HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R" \
  ECO_VT_OUTPUT=6_1_fill
$(eval $(call PART_REPAIR_ROUND,eco4,$(PART_ECO3_DIR),PART_ECO4_SETTINGS))

part-eco4: $(PART_ECO4_DIR)/6_final.gds

# A fifth round with the fourth round's edits, where only the edited nets
# are routed again and every other wire stays, so that no clock leaf can
# be detoured (part-eco-6). New and resized cells alone are legalized.
# The clock nets lose the tree's rule of double spacing before the route,
# since the router read their kept wires as too close to the rails and
# stopped on DRT-1231 far from the edits (part-eco-7). Nets named in
# eco5_nets.txt, whose pins those routes stopped on, are routed again too.
PART_ECO5_DIR = $(PART_WORK)/results/asap7/attn_part/eco5
PART_ECO5_MAKE = $(PART_MAKE) FLOW_VARIANT=eco5
PART_ECO5_SETTINGS = $(subst ECO_EDGE_KEEPOUT=0.27,,$(subst ECO_PREFIX=eco4,ECO_PREFIX=eco5,$(subst ECO_REROUTE=all,ECO_REROUTE=edited,$(PART_ECO4_SETTINGS)))) \
  ECO_EXTRA_NETS=$(CURDIR)/flow/attn_part/eco5_nets.txt ECO_DRC_REPORT_STEP=1 ECO_CLEAR_NDR=1
$(eval $(call PART_REPAIR_ROUND,eco5,$(PART_ECO3_DIR),PART_ECO5_SETTINGS,flow/attn_part/eco5_nets.txt))

part-eco5: $(PART_ECO5_DIR)/6_final.gds

# Views of the partition's third to fifth rounds. The tile's fourth and
# fifth rounds were laid out against the third's, and its sixth takes the
# fifth's, whose abstract is the same (part-eco-7). The fourth round's full
# reroute detoured a clock leaf and missed hold (part-eco-6). Pins and
# outline are those of the first round's views.
PART_ECO3_VIEWS = $(PART_ECO3_DIR)/attn_part_typ.lib
$(PART_ECO3_VIEWS): $(PART_ECO3_DIR)/6_final.gds
	$(call LEVEL_VIEW,$(PART_ECO3_MAKE),slow)
	$(call LEVEL_VIEW,$(PART_ECO3_MAKE),fast)
	$(call LEVEL_VIEW,$(PART_ECO3_MAKE),typ)

PART_ECO4_VIEWS = $(PART_ECO4_DIR)/attn_part_typ.lib
$(PART_ECO4_VIEWS): $(PART_ECO4_DIR)/6_final.gds
	$(call LEVEL_VIEW,$(PART_ECO4_MAKE),slow)
	$(call LEVEL_VIEW,$(PART_ECO4_MAKE),fast)
	$(call LEVEL_VIEW,$(PART_ECO4_MAKE),typ)

PART_ECO5_VIEWS = $(PART_ECO5_DIR)/attn_part_typ.lib
$(PART_ECO5_VIEWS): $(PART_ECO5_DIR)/6_final.gds
	$(call LEVEL_VIEW,$(PART_ECO5_MAKE),slow)
	$(call LEVEL_VIEW,$(PART_ECO5_MAKE),fast)
	$(call LEVEL_VIEW,$(PART_ECO5_MAKE),typ)

PART_FINAL_DIR = $(PART_ECO5_DIR)
PART_VIEWS = $(PART_ECO5_VIEWS)

part-views: $(PART_VIEWS)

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

tile-synth: part-abstract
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
TILE_ECO_RESULTS = $(TILE_WORK)/results/asap7/attn_tile
define TILE_ECO_ROUND
$(TILE_ECO_RESULTS)/$(1)/6_final.gds: $(2)/6_final.gds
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
	$$(TILE_MAKE) FLOW_VARIANT=$(1)$(if $(4), PART_RESULTS=$(4)) do-6_final.sdc do-6_report do-gds
endef

# first round: every cell of a path below 10 ps to SLVT, slow edges, delay
# cells for hold, and every net routed afresh (tile-eco-1)
TILE_ECO_SETTINGS = ECO_ROUND=eco ECO_INPUT=6_0_eco_in ECO_SETUP_MARGIN=10 \
  ECO_SLEW_LIMIT=320 ECO_SLEW_MARGIN=10 ECO_REPEATER=BUFx4f_ASAP7_75t_L \
  ECO_HOLD_MARGIN=5 ECO_HOLD_STEP=15 ECO_HOLD_SETUP_GUARD=20 ECO_REROUTE=all \
  ECO_HOLD_CELLS="HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R" \
  ECO_VT_OUTPUT=6_1_fill
$(eval $(call TILE_ECO_ROUND,eco,$(TILE_RESULTS_DIR),TILE_ECO_SETTINGS))

# A second round on the first round's result: a delay cell for each hold
# miss that the flavor pass left, the first round's margins widened by what
# its reroute cost, repeaters sized by their loads, and denser M7 straps
# over the partitions for the drop at their supply pins (tile-eco-2).
TILE_ECO2_SETTINGS = ECO_ROUND=eco ECO_INPUT=6_0_eco_in ECO_PREFIX=eco2 ECO_SETUP_MARGIN=15 \
  ECO_SLEW_LIMIT=320 ECO_SLEW_MARGIN=15 ECO_REPEATER=BUFx4f_ASAP7_75t_L ECO_REPEATER_LOADS=16 \
  ECO_HOLD_MARGIN=8 ECO_HOLD_STEP=15 ECO_HOLD_SETUP_GUARD=20 ECO_REROUTE=all \
  ECO_HOLD_CELLS="HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R" \
  ECO_GRID=$(CURDIR)/flow/scripts/tile_pdn_partition.tcl ECO_VT_OUTPUT=6_1_fill
$(eval $(call TILE_ECO_ROUND,eco2,$(TILE_ECO_RESULTS)/eco,TILE_ECO2_SETTINGS))

# A third round for the slow edges that the second round's reroute left on
# long wires (4 pins at SS), with repeaters alone and a route of the nets
# near them, so that the other wires stay as they are. Its partial route
# stopped on DRT-1231 with a reach of 3 um and routed clean with 10 um
# (tile-eco-3).
TILE_ECO3_SETTINGS = ECO_ROUND=eco ECO_INPUT=6_0_eco_in ECO_PREFIX=eco3 ECO_SETUP_MARGIN=0 \
  ECO_SLEW_LIMIT=320 ECO_SLEW_MARGIN=5 ECO_SLEW_BLOCK_PINS=0 ECO_REPEATER=BUFx4f_ASAP7_75t_L ECO_REPEATER_LOADS=16 \
  ECO_HOLD_MARGIN=0 ECO_HOLD_STEP=15 ECO_HOLD_SETUP_GUARD=20 ECO_REROUTE=near ECO_REROUTE_DISTANCE=10 \
  ECO_HOLD_CELLS="HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R" \
  ECO_VT_OUTPUT=6_1_fill
$(eval $(call TILE_ECO_ROUND,eco3,$(TILE_ECO_RESULTS)/eco2,TILE_ECO3_SETTINGS))

# A fourth round against the views of the partition's last round, whose
# pins and outline are unchanged: the misses that the new views bring, with
# a route of the nets near the edits, and the GDS merged with the new
# partition (part-eco-5).
TILE_ECO4_SETTINGS = ECO_ROUND=eco ECO_INPUT=6_0_eco_in ECO_PREFIX=eco4 ECO_SETUP_MARGIN=3 \
  ECO_SLEW_LIMIT=320 ECO_SLEW_MARGIN=5 ECO_SLEW_BLOCK_PINS=0 ECO_REPEATER=BUFx4f_ASAP7_75t_L ECO_REPEATER_LOADS=16 \
  ECO_HOLD_MARGIN=3 ECO_HOLD_STEP=15 ECO_HOLD_SETUP_GUARD=20 ECO_REROUTE=near ECO_REROUTE_DISTANCE=10 \
  ECO_HOLD_CELLS="HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R" \
  ECO_VT_OUTPUT=6_1_fill
$(eval $(call TILE_ECO_ROUND,eco4,$(TILE_ECO_RESULTS)/eco3,TILE_ECO4_SETTINGS,$(PART_ECO3_DIR)))
$(TILE_ECO_RESULTS)/eco4/6_final.gds: $(PART_ECO3_VIEWS)

# A fifth round against the partition of the fourth tile round, whose
# abstract, routed afresh, obstructs more of the partition's edges than the
# one that the tile database holds: the new abstract replaces the old one,
# the tile nets that come too close to its obstructions are routed again,
# and the misses are mended as in the fourth round.
TILE_ECO5_SETTINGS = ECO_ROUND=eco ECO_INPUT=6_0_eco_in ECO_PREFIX=eco5 ECO_SETUP_MARGIN=3 \
  ECO_SLEW_LIMIT=320 ECO_SLEW_MARGIN=5 ECO_SLEW_BLOCK_PINS=0 ECO_REPEATER=BUFx4f_ASAP7_75t_L ECO_REPEATER_LOADS=16 \
  ECO_HOLD_MARGIN=3 ECO_HOLD_STEP=15 ECO_HOLD_SETUP_GUARD=20 ECO_REROUTE=near ECO_REROUTE_DISTANCE=10 \
  ECO_HOLD_CELLS="HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R" \
  ECO_VT_OUTPUT=6_1_fill
$(eval $(call TILE_ECO_ROUND,eco5,$(TILE_ECO_RESULTS)/eco4,TILE_ECO5_SETTINGS,$(PART_ECO3_DIR),master))
$(TILE_ECO_RESULTS)/eco5/6_final.gds: $(PART_ECO3_VIEWS)

# The same round with the partitions' input pins held to the slew limit as
# well: their views carry no limit, but the partitions were built for the
# edge of a port buffer, and tile-eco-4 drove 320 of those pins on 192 nets
# over 320 ps at SS (worst 695 ps at u_part_nw/eng_cmd_data[232]).
TILE_ECO5B_SETTINGS = $(subst ECO_SLEW_BLOCK_PINS=0,ECO_SLEW_BLOCK_PINS=1,$(TILE_ECO5_SETTINGS))
$(eval $(call TILE_ECO_ROUND,eco5b,$(TILE_ECO_RESULTS)/eco4,TILE_ECO5B_SETTINGS,$(PART_ECO3_DIR),master))
$(TILE_ECO_RESULTS)/eco5b/6_final.gds: $(PART_ECO3_VIEWS)

# The fifth round's tile with the partition's fifth round. That round
# routed only its edited nets, so its abstract should keep the pins,
# outline and obstructions of the third round's, against which the tile
# was routed. tile_part_master.tcl swaps the abstract and stops where pins
# or outline differ, and this rule stops where a tile wire comes near a
# changed obstruction. The tile's wiring then stands, and its final report
# and GDS are made again with the new partition.
TILE_ECO6_DIR = $(TILE_ECO_RESULTS)/eco6
$(TILE_ECO6_DIR)/6_final.gds: $(TILE_ECO_RESULTS)/eco5/6_final.gds $(PART_ECO5_VIEWS)
	mkdir -p $(TILE_ECO6_DIR)/part_abstract
	cp $(TILE_ECO_RESULTS)/eco5/6_1_fill.odb $(TILE_ECO_RESULTS)/eco5/6_1_fill.sdc $(TILE_ECO_RESULTS)/eco5/5_route.sdc $(TILE_ECO6_DIR)/
	cp $(PART_ECO5_DIR)/attn_part.lef $(TILE_ECO6_DIR)/part_abstract/attn_part_eco5.lef
	$(TILE_MAKE) FLOW_VARIANT=eco6 PART_RESULTS=$(PART_ECO5_DIR) ECO_INPUT=6_1_fill PART_MASTER=attn_part PART_LEF=$(TILE_ECO6_DIR)/part_abstract/attn_part_eco5.lef run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_part_master.tcl RUN_LOG_NAME_STEM=6_0_eco_master
	test ! -s $(TILE_ECO6_DIR)/6_0_eco_master_nets.txt
	$(TILE_MAKE) FLOW_VARIANT=eco6 PART_RESULTS=$(PART_ECO5_DIR) do-6_final.sdc do-6_report do-gds
TILE_FINAL_DIR = $(TILE_ECO6_DIR)
TILE_FINAL_ECO_GDS = $(TILE_FINAL_DIR)/6_final.gds
TILE_FINAL_ECO_MAKE = $(TILE_MAKE) FLOW_VARIANT=eco6 PART_RESULTS=$(PART_FINAL_DIR)

tile-eco: $(TILE_FINAL_ECO_GDS)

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
