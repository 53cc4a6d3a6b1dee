# project checks of the targets that signoff does not measure, on the routed databases and the sign-off views
PYTHON ?= python3
STA ?= sta
# the last ECO round of each level, as flow/flow.mk names it
CHECK_PART_ODB ?= $(PART_FINAL_DIR)/6_final.odb
CHECK_TILE_ODB ?= $(TILE_FINAL_DIR)/6_final.odb
CHECK_PART_SIGNOFF ?= build/signoff/attn_part
CHECK_TILE_SIGNOFF ?= build/signoff/attn_tile
CHECK_LOG_DIR ?= build/checks
CHECK_ESTIMATE ?= 0

# flat sessions read both levels' final netlists and parasitics from their sign-off folders
CHECK_STA = CHECK_PART_DIR=$(CHECK_PART_SIGNOFF) CHECK_TILE_DIR=$(CHECK_TILE_SIGNOFF) \
  CHECK_LOG_DIR=$(CHECK_LOG_DIR) CHECK_ESTIMATE=$(CHECK_ESTIMATE) $(STA) -no_init -exit

OWN_LAYOUT_CHECKS = check-flat-timing check-clocks check-latency check-slvt check-outline check-channels check-ir-share check-views

.PHONY: own-layout-checks own-layout-self-tests $(OWN_LAYOUT_CHECKS)

# every check runs, and the target fails at the end if any of them failed
own-layout-checks: own-layout-self-tests
	@failed=""; \
	for target in $(OWN_LAYOUT_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own-layout-checks:$$failed"; exit 1; fi; \
	echo "PASS own-layout-checks"

# sta takes no arguments after its script, so its scripts take the self-test from CHECK_SELF_TEST
own-layout-self-tests:
	CHECK_SELF_TEST=1 $(STA) -no_init -exit scripts/flat_timing.tcl
	CHECK_SELF_TEST=1 $(STA) -no_init -exit scripts/clock_report.tcl
	CHECK_SELF_TEST=1 $(STA) -no_init -exit scripts/latency_timing.tcl
	$(PYTHON) scripts/slvt_share.py --self-test
	$(PYTHON) scripts/part_outline_check.py --self-test
	$(PYTHON) scripts/channels.py --self-test
	$(PYTHON) scripts/ir_share.py --self-test
	$(PYTHON) scripts/view_check.py --self-test --level attn_part --dir $(PART_FINAL_DIR)

check-flat-timing:
	@mkdir -p $(CHECK_LOG_DIR)
	set -o pipefail; $(CHECK_STA) scripts/flat_timing.tcl 2>&1 | tee $(CHECK_LOG_DIR)/flat_timing.log | grep -E '^(setup|hold|parasitics|note|PASS|FAIL)'

check-clocks:
	@mkdir -p $(CHECK_LOG_DIR)
	set -o pipefail; $(CHECK_STA) scripts/clock_report.tcl 2>&1 | tee $(CHECK_LOG_DIR)/clock_report.log | grep -E '^(clocks|parasitics|PASS|FAIL)'

check-latency:
	@mkdir -p $(CHECK_LOG_DIR)
	set -o pipefail; $(CHECK_STA) scripts/latency_timing.tcl 2>&1 | tee $(CHECK_LOG_DIR)/latency_timing.log | grep -E '^(path|stage|parasitics|PASS|FAIL)'

check-slvt:
	$(PYTHON) scripts/slvt_share.py --part $(CHECK_PART_SIGNOFF)/layout/final.v --tile $(CHECK_TILE_SIGNOFF)/layout/final.v

check-outline:
	$(PYTHON) scripts/part_outline_check.py --odb $(CHECK_PART_ODB)

check-channels:
	$(PYTHON) scripts/channels.py --odb $(CHECK_TILE_ODB)

check-ir-share:
	$(PYTHON) scripts/ir_share.py --part $(CHECK_PART_SIGNOFF) --tile $(CHECK_TILE_SIGNOFF)

# the hand-off views of both levels, read back against their LEF
check-views:
	$(PYTHON) scripts/view_check.py --level attn_part --dir $(PART_FINAL_DIR)
	$(PYTHON) scripts/view_check.py --level attn_tile --dir $(TILE_FINAL_DIR)
