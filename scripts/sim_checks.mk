# simulation checks of the netlists and of the read pipeline
PYTHON ?= python3
SIM_CHECKS ?= build/sim_checks
SIM_PART_RESULTS ?= build/flow/attn_part/results/asap7/attn_part/base
# the last ECO round of each level, as flow/flow.mk names it
SIM_PART_FINAL ?= $(PART_FINAL_DIR)
SIM_TILE_RESULTS ?= build/flow/attn_tile/results/asap7/attn_tile/base
SIM_TILE_FINAL ?= $(TILE_FINAL_DIR)
SIM_PART_ODB ?= $(SIM_PART_FINAL)/6_final.odb
SIM_TILE_ODB ?= $(SIM_TILE_FINAL)/6_final.odb
SIM_PART_NETLIST ?= $(SIM_PART_RESULTS)/1_2_yosys.v
SIM_TILE_NETLIST ?= $(SIM_TILE_RESULTS)/1_2_yosys.v
SIM_PART_FINAL_NETLIST ?= $(SIM_PART_FINAL)/6_final.v
SIM_TILE_FINAL_NETLIST ?= $(SIM_TILE_FINAL)/6_final.v

.PHONY: own-sim-checks scan-shift scan-shift-part scan-shift-tile scan-shift-self-test
.PHONY: reset-xcheck reset-xcheck-synth reset-xcheck-final reset-xcheck-self-test read-latency read-latency-self-test

own-sim-checks: scan-shift scan-shift-self-test reset-xcheck reset-xcheck-self-test read-latency read-latency-self-test

scan-shift: scan-shift-part scan-shift-tile

scan-shift-part:
	$(PYTHON) scripts/scan_shift.py --level attn_part --odb $(SIM_PART_ODB) --out $(SIM_CHECKS)/scan_shift

scan-shift-tile:
	$(PYTHON) scripts/scan_shift.py --level attn_tile --odb $(SIM_TILE_ODB) --part-odb $(SIM_PART_ODB) \
	  --out $(SIM_CHECKS)/scan_shift

scan-shift-self-test:
	$(PYTHON) scripts/scan_shift.py --self-test --odb $(SIM_PART_ODB) --out $(SIM_CHECKS)/scan_shift_self_test

reset-xcheck: reset-xcheck-synth reset-xcheck-final

reset-xcheck-synth:
	$(PYTHON) scripts/reset_xcheck.py --tile $(SIM_TILE_NETLIST) --part $(SIM_PART_NETLIST) \
	  --out $(SIM_CHECKS)/reset_xcheck_synth

reset-xcheck-final:
	$(PYTHON) scripts/reset_xcheck.py --tile $(SIM_TILE_FINAL_NETLIST) --part $(SIM_PART_FINAL_NETLIST) \
	  --out $(SIM_CHECKS)/reset_xcheck_final

reset-xcheck-self-test:
	$(PYTHON) scripts/reset_xcheck.py --self-test --tile $(SIM_TILE_NETLIST) --part $(SIM_PART_NETLIST) \
	  --out $(SIM_CHECKS)/reset_xcheck_self_test

read-latency:
	$(PYTHON) scripts/read_latency.py --out $(SIM_CHECKS)/read_latency

read-latency-self-test:
	$(PYTHON) scripts/read_latency.py --self-test --out $(SIM_CHECKS)/read_latency_self_test
