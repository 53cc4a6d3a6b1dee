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
export SCAN_CHAIN_DOMAINS = clk clk clk clk

# timing
# Setup is repaired once placed, on wire parasitics. Repair before placement
# only resized cells for many minutes without a gain, so the synthesis
# buffers are dropped there instead.
export REMOVE_ABC_BUFFERS = 1
export HOLD_SLACK_MARGIN = 10
export SKIP_LAST_GASP = 1

# abstract
export ABSTRACT_SOURCE ?= 3_place
