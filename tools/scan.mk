# SCAN SHIFT SIMULATION
# Poppy shifts a pattern through every chain of a level's final netlist. Cell models come from
# the kit's Liberty functions through Yosys, because the kit's own models are built on UDPs; the
# clock gate and the SRAM use the hand-written models in tb/models. Netlists are checked by hand
# instead of being prerequisites, so that a missing level fails here and never starts its flow.

SCAN_DIR = $(BUILD)/scan_shift
SCAN_CELLS = $(SCAN_DIR)/cells/cells.v
SCAN_HAND_MODELS = tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv
SCAN_SIM = poppy sim --threads $(THREADS) --build-threads $(THREADS)
SCAN_FAULT_LINK ?= 1:400
TILE_FINAL_NETLIST ?= $(TILE_DIR)/final/bf_tile.v
TOP_FINAL_NETLIST ?= $(TOP_DIR)/final/essence_bf.v
PYTHON ?= python3

.PHONY: scan-shift-tile scan-shift-top scan-shift-fault scan-cells

scan-cells: $(SCAN_CELLS)

# Functions are the same at every corner, so the typical Liberty files serve.
$(SCAN_CELLS): $(LIB_STAMP)
	mkdir -p $(@D)
	commands=""; for lib in $(LIB_DIR)/*_TT_*.lib; do commands="$$commands read_liberty -ignore_miss_func -ignore_miss_dir $$lib;"; done; \
	TMPDIR=/tmp yosys -q -l $(@D)/cells.log -p "$$commands write_verilog -noattr $@.part"
	mv $@.part $@

# $(1) run folder, $(2) level module, $(3) netlists, the level's first, $(4) expectations from
# another run folder and $(5) a '-' that lets the run fail (fault runs only).
define scan_shift
	@rm -rf $(SCAN_DIR)/$(1) && mkdir -p $(SCAN_DIR)/$(1)
	@for netlist in $(3); do \
	  if [ ! -f $$netlist ]; then echo "SCAN SHIFT FAIL $(2): netlist $$netlist is missing"; exit 1; fi; \
	done
	$(5)@start=$$(date +%s.%N); structure=0; simulation=0; \
	$(PYTHON) scripts/scan_chains.py --top $(2) $(addprefix --netlist ,$(3)) --models $(SCAN_CELLS) \
	  $(addprefix --models ,$(SCAN_HAND_MODELS)) --report $(SCAN_DIR)/$(1)/scan_chains.rpt \
	  --include $(SCAN_DIR)/$(1)/scan_chains.svh --stubs $(SCAN_DIR)/$(1)/stubs.v || structure=1; \
	$(if $(4),cp $(SCAN_DIR)/$(4)/scan_chains.svh $(SCAN_DIR)/$(1)/scan_chains.svh;) \
	if [ -f $(SCAN_DIR)/$(1)/scan_chains.svh ]; then \
	  $(SCAN_SIM) -I$(SCAN_DIR)/$(1) -DSCAN_LEVEL=$(2) --top scan_shift_tb tb/scan_shift_tb.sv $(3) \
	    $(SCAN_CELLS) $(SCAN_DIR)/$(1)/stubs.v $(SCAN_HAND_MODELS) > $(SCAN_DIR)/$(1)/sim.log 2>&1 || simulation=1; \
	  grep -E '^(PASS|FAIL) chain|^SCAN SHIFT' $(SCAN_DIR)/$(1)/sim.log || { tail -20 $(SCAN_DIR)/$(1)/sim.log; simulation=1; }; \
	  grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/$(1)/sim.log || simulation=1; \
	else \
	  echo "SCAN SHIFT FAIL $(2): no chains traced, nothing simulated"; simulation=1; \
	fi; \
	printf 'scan shift %s: %.1f s\n' $(2) $$(echo "$$(date +%s.%N) - $$start" | bc); \
	if [ $$structure -ne 0 ] || [ $$simulation -ne 0 ]; then echo "scan shift $(2) failed (chains $$structure, simulation $$simulation)"; exit 1; fi
endef

scan-shift-tile: $(SCAN_CELLS)
	$(call scan_shift,tile,bf_tile,$(TILE_FINAL_NETLIST))

scan-shift-top: $(SCAN_CELLS)
	$(call scan_shift,top,essence_bf,$(TOP_FINAL_NETLIST) $(TILE_FINAL_NETLIST))

# One flop of a tile chain takes its predecessor's scan input, so the chain skips a flop. The
# chain check must find the lost flop, and the simulation, held to the intact netlist's chains,
# must see the short chain.
scan-shift-fault: $(SCAN_CELLS)
	@rm -rf $(SCAN_DIR)/fault && mkdir -p $(SCAN_DIR)/fault
	$(PYTHON) scripts/scan_chains.py --top bf_tile --netlist $(TILE_FINAL_NETLIST) --models $(SCAN_CELLS) \
	  $(addprefix --models ,$(SCAN_HAND_MODELS)) --break-link $(SCAN_FAULT_LINK) --out $(SCAN_DIR)/fault/bf_tile.v
	$(call scan_shift,fault/intact,bf_tile,$(TILE_FINAL_NETLIST))
	$(call scan_shift,fault/broken,bf_tile,$(SCAN_DIR)/fault/bf_tile.v,fault/intact,-)
	@grep -q '^SCAN CHAINS FAIL' $(SCAN_DIR)/fault/broken/scan_chains.rpt \
	  || { echo "scan-shift-fault: the chain check passed the broken link"; exit 1; }
	@grep -q '^SCAN SHIFT FAIL' $(SCAN_DIR)/fault/broken/sim.log \
	  || { echo "scan-shift-fault: the simulation passed the broken link"; exit 1; }
	@echo "scan-shift-fault: the chain check and the simulation both failed on the broken link, as they must"
