# helike-attn top-level make
SHELL := /bin/bash
.DEFAULT_GOAL := help
NUM_CORES ?= 8
SIGNOFF ?= signoff
PYTHON ?= python3
export NUM_CORES

include flow/flow.mk
-include scripts/checks.mk
-include scripts/sim_checks.mk

.PHONY: help ci test sources bench part-bench early model cases check-floorplan signoff signoff-part signoff-tile restamp

help:
	@echo "make ci         the landing checks (README)"
	@echo "make bench      signoff lock, design and bench on the RTL"
	@echo "make part-bench the partition bench at eight and at four lanes"
	@echo "make early      signoff --early on both levels"
	@echo "make signoff    both levels to GDS, the whole signoff run of each, the own checks"
	@echo "make model      Murphi models of the page protocol"
	@echo "make cases      regenerate tests/cases from the reference model"
	@echo "make restamp    tracked files to the times recorded for their content in build/"

ci: sources bench part-bench early check-floorplan

test: ci

sources:
	$(PYTHON) model/attn_model.py --self-test
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) scripts/design_files.py --check

bench:
	$(SIGNOFF) run signoff/attn_tile.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/ci_bench

# the partition alone against a model of the spine, with late value reads
part-bench:
	$(PYTHON) scripts/part_bench.py build/part_bench/lanes8 --lanes 8
	$(PYTHON) scripts/part_bench.py build/part_bench/lanes4 --lanes 4

early: part-abstract-placed tile-netlist
	$(SIGNOFF) run signoff/attn_part.toml --early $(PART_GP_ODB) -j $(NUM_CORES) --out build/signoff/early_attn_part
	$(SIGNOFF) run signoff/attn_tile.toml --early $(TILE_SYNTH_V) -D part_variant=$(PART_ECO_VARIANT) -j $(NUM_CORES) --out build/signoff/early_attn_tile

check-floorplan: part-gp
	$(PYTHON) scripts/check_floorplan.py --self-test --part $(PART_GP_ODB)
	$(PYTHON) scripts/check_floorplan.py --level attn_part --odb $(PART_GP_ODB)

model:
	bash model/murphi/run.sh
	bash model/murphi/run.sh --faults

cases:
	$(PYTHON) model/gen_cases.py

# In a new checkout beside a kept build folder, so that the flow redoes only
# the stages whose inputs changed in content (scripts/restamp.py).
restamp:
	$(PYTHON) scripts/restamp.py

# Every level to GDS, then the whole sign-off run of each and the project's
# own checks. A failing level does not stop the next one, and make fails at
# the end if anything failed.
signoff:
	status=0; \
	$(MAKE) signoff-part || status=1; \
	$(MAKE) signoff-tile || status=1; \
	$(MAKE) -k own-layout-checks own-sim-checks || status=1; \
	exit $$status

signoff-part: part-views
	$(SIGNOFF) run signoff/attn_part.toml -j $(NUM_CORES) --out build/signoff/attn_part

signoff-tile: tile-eco
	$(SIGNOFF) run signoff/attn_tile.toml -j $(NUM_CORES) --out build/signoff/attn_tile
