# EQUIVALENCE
# The final netlist of each level against the RTL, in functional mode: scan_en is held low and the
# scan outputs, which the RTL ties low, are left out. At the top the tile is a black box, and the
# chains into the tiles are left out too. Each proof must also fail on a netlist with one AND gate
# turned into an OR.
.PHONY: equiv-tile equiv-tile-fault equiv-top equiv-top-fault equiv-top-fault-sim
TILE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bf_tile.json"))["files"]))')
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/essence_bf.json"))["files"]))')

equiv-tile: $(TILE_DIR)/eqcheck/passed

$(TILE_DIR)/eqcheck/passed: $(TILE_DIR)/final/bf_tile.v $(TILE_RTL) $(EQUIV_TILE_FILES) $(LIB_STAMP)
	$(EQUIV_TILE) $(@D) $< $(TILE_DIR)/synth/stages $(TILE_RTL)
	touch $@

equiv-tile-fault: $(TILE_DIR)/final/bf_tile.v $(TILE_RTL) $(EQUIV_TILE_FILES) $(LIB_STAMP)
	mkdir -p $(TILE_DIR)/eqcheck_fault
	sed '0,/ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $< > $(TILE_DIR)/eqcheck_fault/bf_tile.v
	! cmp -s $< $(TILE_DIR)/eqcheck_fault/bf_tile.v
	status=0; $(EQUIV_TILE) $(TILE_DIR)/eqcheck_fault/run $(TILE_DIR)/eqcheck_fault/bf_tile.v $(TILE_DIR)/synth/stages $(TILE_RTL) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "equiv-tile-fault: exit $$status, not a proven difference"; exit 1; fi

equiv-top: $(TOP_DIR)/eqcheck/passed

$(TOP_DIR)/eqcheck/passed: $(TOP_DIR)/final/essence_bf.v $(TOP_RTL) $(EQUIV_TOP_FILES) $(LIB_STAMP)
	$(EQUIV_TOP) $(@D) $< $(TOP_DIR)/synth/stages $(TOP_RTL)
	touch $@

equiv-top-fault: $(TOP_DIR)/final/essence_bf.v $(TOP_RTL) $(EQUIV_TOP_FILES) $(LIB_STAMP)
	mkdir -p $(TOP_DIR)/eqcheck_fault
	sed '0,/ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $< > $(TOP_DIR)/eqcheck_fault/essence_bf.v
	! cmp -s $< $(TOP_DIR)/eqcheck_fault/essence_bf.v
	status=0; $(EQUIV_TOP) $(TOP_DIR)/eqcheck_fault/run $(TOP_DIR)/eqcheck_fault/essence_bf.v $(TOP_DIR)/synth/stages $(TOP_RTL) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "equiv-top-fault: exit $$status, not a proven difference"; exit 1; fi

# STAND-IN FOR THE TOP'S FAULT CASE
# The proof cannot decide the top's faulty netlist (tools/README.rst), so the bench's resets_core run
# stands in: Poppy runs it on the final netlists and on the faulty one, with the tiles' final netlist.
# The intact netlist may differ from the RTL only on the scan outputs, which the RTL ties low, and
# the faulty one must fail on another output.
FAULT_SIM_DIR = $(TOP_DIR)/eqcheck_fault_sim
FAULT_SIM = $(POWER_SIM) $(abspath $(BENCH_SOURCES) $(BENCH_MODELS)) -nospecify --x-initial 0 \
  +test=resets_core +seed=2 +period_ns=$(BENCH_PERIOD_NS)

equiv-top-fault-sim: $(TOP_DIR)/final/essence_bf.v $(TILE_DIR)/final/bf_tile.v $(SCAN_CELLS)
	rm -rf $(FAULT_SIM_DIR) && mkdir -p $(FAULT_SIM_DIR)
	sed '0,/ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $< > $(FAULT_SIM_DIR)/essence_bf.v
	! cmp -s $< $(FAULT_SIM_DIR)/essence_bf.v
	-$(FAULT_SIM) $(abspath $< $(TILE_DIR)/final/bf_tile.v $(SCAN_CELLS)) > $(FAULT_SIM_DIR)/intact.log 2>&1
	-$(FAULT_SIM) $(abspath $(FAULT_SIM_DIR)/essence_bf.v $(TILE_DIR)/final/bf_tile.v $(SCAN_CELLS)) > $(FAULT_SIM_DIR)/fault.log 2>&1
	@grep -q '^run resets_core: ' $(FAULT_SIM_DIR)/intact.log || { echo "equiv-top-fault-sim: the intact run did not end"; exit 1; }
	@grep -q '^BENCH FAIL' $(FAULT_SIM_DIR)/fault.log || { echo "equiv-top-fault-sim: the faulty run gave no verdict"; exit 1; }
	@if grep '^ERROR' $(FAULT_SIM_DIR)/intact.log | grep -v 'scan_out not 0$$' | grep -q .; then \
	  grep '^ERROR' $(FAULT_SIM_DIR)/intact.log | grep -v 'scan_out not 0$$' | head -3; \
	  echo "equiv-top-fault-sim: the intact netlist fails beyond the scan outputs"; exit 1; fi
	@if ! grep '^ERROR' $(FAULT_SIM_DIR)/fault.log | grep -v 'scan_out not 0$$' | grep -q .; then \
	  echo "equiv-top-fault-sim: the faulty netlist passed"; exit 1; fi
	@grep '^ERROR' $(FAULT_SIM_DIR)/fault.log | grep -v 'scan_out not 0$$' | head -2
	@echo "equiv-top-fault-sim: the faulty netlist fails resets_core, the intact one only on the scan outputs"
