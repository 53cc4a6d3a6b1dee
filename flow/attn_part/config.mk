export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_DIR = $(PROJECT_ROOT)/flow

export PLATFORM = asap7
export DESIGN_NAME = attn_part
export DESIGN_NICKNAME = attn_part

# sources
# A list that names a missing file is stale, and every rtl/*.sv is read instead.
RTL_LIST_READER = import json, os, sys; files = json.load(open(sys.argv[1]))['files']; print(' '.join(files) if all(os.path.exists(os.path.join(sys.argv[2], f)) for f in files) else '')
RTL_LIST = $(firstword $(wildcard $(PROJECT_ROOT)/designs/attn_part.json $(PROJECT_ROOT)/design.json))
RTL_LISTED = $(if $(RTL_LIST),$(shell python3 -c "$(RTL_LIST_READER)" $(RTL_LIST) $(PROJECT_ROOT)))
export VERILOG_FILES ?= $(or $(addprefix $(PROJECT_ROOT)/,$(RTL_LISTED)),$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/attn_part_flow.sdc
export PART_FLOW_SDC := $(SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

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
export PART_UTILIZATION = 53
export PART_ASPECT = 1.6
export PART_GROWTH = 1.2
export PART_MARGIN = 1.08
# The outline, fixed at RTL freeze: the routed partition of the fifth ECO
# round on the earlier outline (run part-eco-7) held 14,061.6 um2 of cells
# and macros in a core of 126.684 x 202.770 um (54.74%). At 53% that area
# needs 26,531 um2, which is 128.790 x 206.010 um (2,385 sites, 763 rows,
# aspect 1.600).
export PART_CORE_WIDTH = 128.790
export PART_CORE_HEIGHT = 206.010
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/part_outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/part_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PDN_TCL = $(FLOW_DIR)/scripts/part_pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/scripts/place_repair.tcl
export PLACE_REPAIR_TNS = 20
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/soften_blockages.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/place_repair_legal.tcl
export SCAN_CHAIN_DOMAINS = clk clk clk clk

# timing
# Setup is repaired once placed, on wire parasitics. Repair before placement
# only resized cells for many minutes without a gain, so the synthesis
# buffers are dropped there instead.
export REMOVE_ABC_BUFFERS = 1
export HOLD_SLACK_MARGIN = 6
export SKIP_LAST_GASP = 1

# clock tree
# Timing is repaired in the hook, once the macro clocks hang on the tree and
# the port budgets count from its mean arrival.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/part_cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/part_cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 40
export SRAM_CLOCK_OFFSET = 40
# delay stage of the register groups' balance (part_clock_balance.tcl)
export PART_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export SRAM_CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# final report
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/part_final_corners.tcl

# abstract
export ABSTRACT_SOURCE ?= 6_final
