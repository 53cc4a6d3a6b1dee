FLOW_HOME ?= $(error FLOW_HOME must point at the flow directory of OpenROAD-flow-scripts)
NUM_CORES ?= 4
FLOW_VARIANT ?= base
PART_WORK ?= $(CURDIR)/build/flow/attn_part
TILE_WORK ?= $(CURDIR)/build/flow/attn_tile

PART_RESULTS_DIR = $(PART_WORK)/results/asap7/attn_part/$(FLOW_VARIANT)
TILE_RESULTS_DIR = $(TILE_WORK)/results/asap7/attn_tile/$(FLOW_VARIANT)
PART_PLACED_ODB = $(PART_RESULTS_DIR)/3_place.odb
TILE_PLACED_ODB = $(TILE_RESULTS_DIR)/3_place.odb
TILE_SYNTH_V = $(TILE_RESULTS_DIR)/1_2_yosys.v

# The platform sets DONT_USE_CELLS with '=', so the list must come from the
# command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

PART_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/attn_part/config.mk WORK_HOME=$(PART_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"
TILE_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/attn_tile/config.mk WORK_HOME=$(TILE_WORK) \
  PART_RESULTS=$(PART_RESULTS_DIR) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: part-synth part-floorplan part-place part-abstract part-report
.PHONY: tile-synth tile-floorplan tile-place tile-report

part-synth:
	$(PART_MAKE) synth

part-floorplan: part-synth
	$(PART_MAKE) floorplan

part-place: part-floorplan
	$(PART_MAKE) place

# one session a corner, so that each view keeps its own clock-to-output
part-abstract: part-place
	$(PART_MAKE) CORNERS=slow do-generate_abstract
	$(PART_MAKE) CORNERS=fast do-generate_abstract
	$(PART_MAKE) CORNERS=typ do-generate_abstract

part-report: part-place
	$(PART_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/cells_by_module.tcl
	$(PART_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/place_report.tcl REPORT_STAGE=3_place
	$(PART_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/layout_image.tcl IMAGE_STAGE=3_place

tile-synth: part-abstract
	$(TILE_MAKE) synth

tile-floorplan: tile-synth
	$(TILE_MAKE) floorplan

tile-place: tile-floorplan
	$(TILE_MAKE) place

tile-report: tile-place
	$(TILE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/cells_by_module.tcl
	$(TILE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/place_report.tcl REPORT_STAGE=3_place
	$(TILE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/layout_image.tcl IMAGE_STAGE=3_place
