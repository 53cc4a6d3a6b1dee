# helike-attn top-level make
SHELL := /bin/bash
.DEFAULT_GOAL := help
NUM_CORES ?= 8
SIGNOFF ?= signoff
PYTHON ?= python3
export NUM_CORES

include flow/flow.mk

.PHONY: help ci test sources bench early model cases check-floorplan

help:
	@echo "make ci         the landing checks (README)"
	@echo "make bench      signoff lock, design and bench on the RTL"
	@echo "make early      signoff --early on both levels"
	@echo "make model      Murphi models of the page protocol"
	@echo "make cases      regenerate tests/cases from the reference model"

ci: sources bench part-place early check-floorplan

test: ci

sources:
	$(PYTHON) model/attn_model.py --self-test
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) scripts/design_files.py --check

bench:
	$(SIGNOFF) run signoff/attn_tile.toml --only lock,design,bench,mutants -j $(NUM_CORES) --out build/signoff/ci_bench

early: part-place tile-synth
	$(SIGNOFF) run signoff/attn_part.toml --early $(PART_PLACED_ODB) -j $(NUM_CORES) --out build/signoff/early_attn_part
	$(SIGNOFF) run signoff/attn_tile.toml --early $(TILE_SYNTH_V) -j $(NUM_CORES) --out build/signoff/early_attn_tile

check-floorplan: part-place
	$(PYTHON) scripts/check_floorplan.py --self-test
	$(PYTHON) scripts/check_floorplan.py --level attn_part --odb $(PART_PLACED_ODB)

model:
	bash model/murphi/run.sh
	bash model/murphi/run.sh --faults

cases:
	$(PYTHON) model/gen_cases.py
