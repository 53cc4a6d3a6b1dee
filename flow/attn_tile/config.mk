export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_DIR = $(PROJECT_ROOT)/flow

export PLATFORM = asap7
export DESIGN_NAME = attn_tile
export DESIGN_NICKNAME = attn_tile

# sources
# A list that names a missing file is stale, and every rtl/*.sv is read instead.
RTL_LIST_READER = import json, os, sys; files = json.load(open(sys.argv[1]))['files']; print(' '.join(files) if all(os.path.exists(os.path.join(sys.argv[2], f)) for f in files) else '')
RTL_LISTED = $(if $(wildcard $(PROJECT_ROOT)/design.json),$(shell python3 -c "$(RTL_LIST_READER)" $(PROJECT_ROOT)/design.json $(PROJECT_ROOT)))
export VERILOG_FILES ?= $(or $(addprefix $(PROJECT_ROOT)/,$(RTL_LISTED)),$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/attn_tile_flow.sdc

# partition abstract
export PART_RESULTS ?= $(PROJECT_ROOT)/build/flow/attn_part/results/asap7/attn_part/$(FLOW_VARIANT)
export ADDITIONAL_LEFS = $(PART_RESULTS)/attn_part.lef
export ADDITIONAL_GDS = $(PART_RESULTS)/6_final.gds

# Yosys takes the partition as a black box of its RTL, which keeps LANES on
# the instances, and the liberty views come in only with the corners. The
# SRAM view is read because the partition's RTL names the macro.
export SYNTH_BLACKBOXES = attn_part
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/scripts/tile_blackbox.tcl
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PART_RESULTS)/attn_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PART_RESULTS)/attn_part_fast.lib
# the typical view serves the hand-off views alone (make tile-views)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PART_RESULTS)/attn_part_typ.lib

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0

# floorplan
export TILE_MARGIN = 5.0
# At 40 um the placed tile's global route overflowed by 18,743 on the
# vertical layers in and beside the spine (tile-place-3), with the spine's
# own cells three times the plan's. At 52 um the placed tile routed
# globally, but after the tree the rows in and beside the fence of the
# queues and arbiters overflowed by about 95,000 after one iteration, against
# 2,089 on the same tile before the tree (tile-cts-4).
export TILE_SPINE = 64.0
export TILE_CHANNEL = 12.0
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/tile_outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/tile_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PDN_TCL = $(FLOW_DIR)/scripts/tile_pdn.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/scripts/tile_fastroute.tcl
# After the tree the global route's overflow stayed between 62 and 75 from
# iteration 5 to 21, at the spine's east edge beside the channel, on the
# bank write data and result wires to the east partitions' corner pins
# (tile-route-1). Ten iterations are run and the rest is left to the
# detailed router.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/tile_grt_pre.tcl
# The platform has no antenna diode (GRT-0246), and the stage's antenna
# repair after a route with overflow left no routes for the parasitics
# (EST-0005, tile-route-1).
export SKIP_ANTENNA_REPAIR = 1
export POST_PDN_TCL = $(FLOW_DIR)/scripts/tile_sources.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/scripts/place_repair.tcl
export PLACE_REPAIR_TNS = 20
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/soften_blockages.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/place_repair_legal.tcl
export SCAN_CHAIN_DOMAINS = - - - - clk ring_clk
# The tile's own chains end on a flop, which would drive scan_out straight
# (tile-route-2's electrical check); the stitch puts this buffer at the port.
export SCAN_PORT_BUFFER = BUFx4f_ASAP7_75t_R
# The placement optimizer after legalization moves cells out of the arbiter
# fence (DPL-0008), so it is left out at the tile.
export ENABLE_DPO = 0

# clock tree
# The trunk and its fork are built by script, and the tree builder works only
# below the taps. Timing is repaired after the port budgets are read again
# against the built tree.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/tile_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/tile_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TILE_SDC = $(SDC_FILE)
# The trunk and tree are SLVT, because the partitions' own insertion leaves
# the tile little of the insertion limit. They are about 1% of the cells.
export TILE_TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export TILE_LEAF_BUFFER = BUFx24_ASAP7_75t_SL
export TILE_TREE_BUFFERS = BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export TILE_DELAY_BUFFER = BUFx2_ASAP7_75t_L
# Three long trunk stages reached the partition pins 10 ps sooner than five
# short ones (tile-cts-2).
export TILE_TRUNK_STEP = 160
export TILE_WIDE_GATE = 64
# Repair stops at the worst fifth of the failing endpoints, as at placement,
# because a full pass on the spine's misses takes far longer than the stage.
export TNS_END_PERCENT = 20
# The tree costs the crossbar's grant paths about 90 ps of clock skew and
# OCV (tile-cts-2). Setup repair after the tree takes back part of it.
export TILE_SKIP_SETUP_REPAIR = 0
export TILE_SKIP_HOLD_REPAIR = 0
export TILE_HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# global route
# Repair after global route is left out for the same reason as after the
# tree.
export SKIP_INCREMENTAL_REPAIR = 1

# timing
# Setup is repaired once placed, on wire parasitics. Repair before placement
# only resized cells for many minutes without a gain, so the synthesis
# buffers are dropped there instead.
export REMOVE_ABC_BUFFERS = 1
# 5 ps above the 8 ps hold uncertainty; at 10 ps hold repair added 7,320
# delay cells to the spine, at 5 ps 6,443 (tile-cts-4).
export HOLD_SLACK_MARGIN = 5
# Slew and load margins for every repair_design (placement, and after the
# tree in tile_cts_post.tcl): routed wires came out longer than the
# placement estimate, and tile-route-2 missed the 320 ps slew limit on 912
# pins at SS with no margin.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
export SKIP_LAST_GASP = 1

# reports
# The stock metrics take about five minutes a stage here, and the tile's own
# reports cover them.
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/tile_final_pre.tcl
