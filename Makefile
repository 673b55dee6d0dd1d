# Essence-BF build. Tool commands and options stand in tools/.
SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4

include tools/tools.mk
include tools/sim.mk
include flow/tile.mk
include flow/top.mk
include scripts/reports.mk
include tools/reports.mk
include tools/scan.mk
include tools/power.mk
include tools/equiv.mk
include flow/handoff.mk
include scripts/timing_correlation.mk
include eco/sources.mk
include eco/tile.mk
include eco/top.mk
include eco/reports.mk
include eco/metal_top.mk
include eco/metal_reports.mk

.PHONY: all model clean

all: place

model:
	python3 model/test_model.py

clean:
	rm -rf $(BUILD)/*

# CHECKS OF THE SOURCES
.PHONY: check-sources
check-sources:
	python3 model/test_model.py
	python3 model/gen_vectors.py --check
	python3 scripts/gen_sincos_table.py --check

# SIGN-OFF OF FUNCTION
# Each run has its own folder, because a run empties the folder it writes.
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants
.PHONY: signoff-function-tile signoff-function-top
signoff-function-tile:
	signoff run signoff/bf_tile.toml --only $(SIGNOFF_FUNCTION) -j $(THREADS) --out $(BUILD)/signoff/function_bf_tile

signoff-function-top:
	signoff run signoff/essence_bf.toml --only $(SIGNOFF_FUNCTION) -j $(THREADS) --out $(BUILD)/signoff/function_essence_bf

# EARLY SIGN-OFF OF THE PLACED LEVELS
.PHONY: signoff-early-tile signoff-early-top
signoff-early-tile: $(TILE_DIR)/place/bf_tile.def
	signoff run signoff/bf_tile.toml --early $< -j $(THREADS) --out $(BUILD)/signoff/early_bf_tile

signoff-early-top: $(TOP_DIR)/place/essence_bf.def $(foreach corner,ss ff tt,$(TILE_DIR)/views/bf_tile.$(corner).lib)
	signoff run signoff/essence_bf.toml --early $< -j $(THREADS) --out $(BUILD)/signoff/early_essence_bf

# FLOW RESULTS
# Negative slack or a router violation fails unless signoff/pending lists it.
TILE_FLOW_STAGE ?= final
TOP_FLOW_STAGE ?= final
.PHONY: check-flow-tile check-flow-top check-flow-fault
check-flow-tile: $(TILE_DIR)/$(TILE_FLOW_STAGE)/bf_tile.def
	python3 scripts/check_flow.py --level bf_tile --summary $(TILE_DIR)/$(TILE_FLOW_STAGE)/summary.rpt \
	  --drc $(TILE_DIR)/$(TILE_FLOW_STAGE)/drc.rpt

check-flow-top: $(TOP_DIR)/$(TOP_FLOW_STAGE)/essence_bf.def
	python3 scripts/check_flow.py --level essence_bf --summary $(TOP_DIR)/$(TOP_FLOW_STAGE)/summary.rpt \
	  --drc $(TOP_DIR)/$(TOP_FLOW_STAGE)/drc.rpt --congestion $(TOP_DIR)/route/congestion_repair.rpt

# The flow check must fail on a stage with negative setup slack and a short, and on a global route
# with one gcell edge over capacity and nothing else.
check-flow-fault:
	! python3 scripts/check_flow.py --level bf_tile --summary tests/cases/check_flow/negative_setup.rpt \
	  --drc tests/cases/check_flow/one_short.drc --pending /dev/null
	mkdir -p $(BUILD)
	python3 scripts/check_flow.py --level essence_bf --summary tests/cases/check_flow/clean_summary.rpt \
	  --congestion tests/cases/check_flow/one_overflow.rpt --pending /dev/null > $(BUILD)/check_flow_overflow.log; \
	  test $$? -eq 1 && grep -q '^FAIL  essence_bf.flow.global_route ' $(BUILD)/check_flow_overflow.log

# CHAIN CHECK FAULT CASE
# A flop in no chain fails the chain check, though unclocked spare flops are left out of full scan;
# so does a spare flop that has been clocked but not stitched.
.PHONY: scan-chains-fault
scan-chains-fault: $(SCAN_CELLS)
	@rm -rf $(SCAN_DIR)/fault_unchained && mkdir -p $(SCAN_DIR)/fault_unchained
	if $(PYTHON) scripts/scan_chains.py --top scan_level --netlist tests/cases/scan_chains/unchained_flop.v \
	  --models $(SCAN_CELLS) --report $(SCAN_DIR)/fault_unchained/scan_chains.rpt > /dev/null; then \
	  echo "scan-chains-fault: the chain check passed a flop in no chain"; exit 1; fi
	grep -q '^problem: flop real_flop_reg is in no chain' $(SCAN_DIR)/fault_unchained/scan_chains.rpt
	grep -q '^problem: spare flop spare_01_sdf_0 is clocked but in no chain' $(SCAN_DIR)/fault_unchained/scan_chains.rpt
	! grep -q '^problem: .*spare_00' $(SCAN_DIR)/fault_unchained/scan_chains.rpt
	grep -E '^(problem|spare flops)' $(SCAN_DIR)/fault_unchained/scan_chains.rpt

# SIGN-OFF OF EVERY LEVEL
# From an empty build folder to GDS at both levels, the sign-off of the tile and then of the top,
# the hand-off views and the project's own measurements; then the ECO on the rebuilt release, the
# sign-off of both ECO levels and the same measurements on the ECO's layouts. Every step runs, and
# the target fails at the end if one failed. It stays outside CI.
.PHONY: signoff signoff-top
SIGNOFF_STEPS = signoff-tile signoff-top equiv-tile equiv-top handoff-released reports scan-shift-tile scan-shift-top check-floorplan \
  power-full-rate equiv-top-fault-sim timing-correlation signoff-eco-tile signoff-eco-top eco-reports

signoff-top: $(TOP_DIR)/final/essence_bf.gds $(TOP_DIR)/final/essence_bf.v $(foreach corner,ss ff tt,$(TILE_DIR)/views/bf_tile.$(corner).lib)
	signoff run signoff/essence_bf.toml --out $(BUILD)/signoff/essence_bf -j $(THREADS)

# The integration notes describe the ECO design, and its hand-off (make eco-handoff) checks them
# against its views. The released hand-off is built and read back as before, but for the notes.
.PHONY: handoff-released
handoff-released:
	$(MAKE) --no-print-directory handoff HANDOFF_CHECKS="check-handoff-timing check-handoff-abstract"

signoff:
	rm -rf $(BUILD)/*
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

# PICTURES
# The layout pictures under doc/images, drawn again from the build's layouts.
.PHONY: pictures
pictures: picture-tile picture-routed-tile picture-top picture-routed-top picture-drop

# The top's VSS drop at the cells' pins from its sign-off run, with the tiles and SRAMs outlined. The
# scale ends at 2%, the top's share of the drop.
DROP_PICTURE := doc/images/essence_bf_vss_drop.png
.PHONY: picture-drop
picture-drop:
	python3 scripts/drop_map.py --voltage $(TOP_SIGNOFF_RUN)/ir/VSS.voltage.csv --ground --def $(TOP_FINAL_DEF) \
	  --lef $(TOP_TILE_LEF) --lef $(REPORT_SRAM_LEF) --full-scale-pct 2.0 --out $(DROP_PICTURE)

# CONTINUOUS INTEGRATION
.PHONY: ci
ci: check-sources signoff-function-tile signoff-function-top equiv-tile equiv-top signoff-early-tile \
    check-flow-tile check-flow-top check-flow-fault signoff-early-top check-floorplan check-floorplan-fault report-faults \
    scan-shift-tile scan-shift-top scan-shift-fault idle-hold idle-hold-fault check-handoff-abstract check-handoff-abstract-fault \
    check-handoff-contents-fault power-full-rate-fault equiv-top-fault-sim scan-chains-fault \
    timing-correlation-fault eco-check-sources signoff-function-eco-tile signoff-function-eco-top check-flow-eco-tile check-flow-eco-top
