# METAL-ONLY ECO REPORTS
# The project's checks run again on the metal-only top, with release 1.5's ECO tile, as
# eco/reports.mk runs them on release 1.5's ECO. Each check is the released target, run by a make
# of its own that names the metal-only build's files and configurations on its command line, and
# the results go under the metal-only build folder. TILE_DIR, TOP_DIR and TOP_TILE_LEF are never
# named there, for the reason that eco/reports.mk gives.

# METAL-ONLY ECO BUILD
METAL_ECO_BUILD ?= $(BUILD)/metal_eco
METAL_ECO_SOURCES ?= $(METAL_ECO_BUILD)/src
METAL_ECO_TILE ?= $(ECO_TILE)
METAL_ECO_TOP ?= $(METAL_ECO_BUILD)/essence_bf
METAL_ECO_TILE_RUN ?= $(ECO_TILE_RUN)
METAL_ECO_TOP_RUN ?= $(BUILD)/signoff/essence_bf_metal_eco
METAL_ECO_TILE_CONFIG ?= $(ECO_TILE_CONFIG)
METAL_ECO_TOP_CONFIG ?= signoff/essence_bf_metal_eco.toml
METAL_ECO_TILE_LIMITS ?= $(ECO_TILE_LIMITS)
METAL_ECO_TOP_LIMITS ?= signoff/essence_bf_metal_eco.limits.toml

# The change's connections. Its spare flop ranks as a register-port register in the stage balance,
# and its spare cells count as logic in the power report.
METAL_ECO_CHANGE ?= $(METAL_CHANGE)

# Results, and the top's timing views and abstract, which the hand-off writes.
METAL_ECO_OUT ?= $(METAL_ECO_BUILD)
METAL_ECO_TOP_VIEWS ?= $(METAL_ECO_TOP)/views

# LEVELS
# Links in a folder of their own, made afresh each time, as for release 1.5's ECO. The top reads
# the tile through release 1.5's clipped abstract, which the metal-only stage also reads.
METAL_ECO_INPUTS = $(METAL_ECO_OUT)/inputs
METAL_ECO_TILE_FILES = $(ECO_TILE_FILES)
METAL_ECO_TOP_FILES = $(addprefix final/essence_bf.,v spef def odb gds) final/summary.rpt synth/essence_bf.v
METAL_ECO_TOP_TILE_LEF_FILES = views/bf_tile.lef
metal_eco_tile = $(METAL_ECO_INPUTS)/bf_tile
metal_eco_top = $(METAL_ECO_INPUTS)/essence_bf

.PHONY: metal-eco-inputs
metal-eco-inputs:
	rm -rf $(METAL_ECO_INPUTS) && mkdir -p $(METAL_ECO_INPUTS)
	$(call eco_links,$(METAL_ECO_TILE),$(METAL_ECO_TILE_FILES),$(metal_eco_tile))
	$(call eco_links,$(METAL_ECO_TOP),$(METAL_ECO_TOP_FILES),$(metal_eco_top))
	$(call eco_links,$(ECO_TOP),$(METAL_ECO_TOP_TILE_LEF_FILES),$(metal_eco_top))
	@cd $(METAL_ECO_INPUTS) && find . -type l -printf '%P -> %l\n' | sort > files.txt

METAL_ECO_LEVELS = \
  TILE_FINAL_NETLIST=$(metal_eco_tile)/final/bf_tile.v TILE_FINAL_SPEF=$(metal_eco_tile)/final/bf_tile.spef \
  TILE_FINAL_DEF=$(metal_eco_tile)/final/bf_tile.def TILE_FINAL_ODB=$(metal_eco_tile)/final/bf_tile.odb \
  TILE_FINAL_GDS=$(metal_eco_tile)/final/bf_tile.gds TILE_PLACED_DEF=$(metal_eco_tile)/final/bf_tile.def \
  TILE_VIEWS=$(metal_eco_tile)/views TILE_STAGE_SUMMARY=$(metal_eco_tile)/final/summary.rpt \
  TOP_FINAL_NETLIST=$(metal_eco_top)/final/essence_bf.v TOP_FINAL_SPEF=$(metal_eco_top)/final/essence_bf.spef \
  TOP_FINAL_DEF=$(metal_eco_top)/final/essence_bf.def TOP_FINAL_ODB=$(metal_eco_top)/final/essence_bf.odb \
  TOP_FINAL_GDS=$(metal_eco_top)/final/essence_bf.gds TOP_PLACED_DEF=$(metal_eco_top)/final/essence_bf.def \
  TOP_SYNTH_NETLIST=$(metal_eco_top)/synth/essence_bf.v REPORT_TOP_TILE_LEF=$(metal_eco_top)/views/bf_tile.lef \
  TOP_STAGE_SUMMARY=$(metal_eco_top)/final/summary.rpt USED_SPARES=$(METAL_ECO_CHANGE)

# SIGN-OFF RUNS AND CONFIGURATIONS
METAL_ECO_SIGNOFF = \
  TILE_SIGNOFF_RUN=$(METAL_ECO_TILE_RUN) TILE_SIGNOFF_REPORT=$(METAL_ECO_TILE_RUN)/report.json \
  TOP_SIGNOFF_RUN=$(METAL_ECO_TOP_RUN) TOP_CONFIG=$(METAL_ECO_TOP_CONFIG) TILE_LIMITS=$(METAL_ECO_TILE_LIMITS) \
  TOP_LIMITS=$(METAL_ECO_TOP_LIMITS) \
  POWER_WINDOW_CONFIGS="bf_tile_eco=$(METAL_ECO_TILE_CONFIG) essence_bf_metal_eco=$(METAL_ECO_TOP_CONFIG)"

# PATCHED SOURCES
# Release 1.5's patches, the mask's and the AXI4-Lite reset's, applied to a copy by eco/sources.mk.
METAL_ECO_RTL_FILES = $(sort $(wildcard $(METAL_ECO_SOURCES)/rtl/*.sv))
METAL_ECO_BENCH = BENCH_RTL_DIR=$(METAL_ECO_SOURCES)/rtl BENCH_TB_DIR=$(METAL_ECO_SOURCES)/tb \
  BENCH_WORK_DIR=$(METAL_ECO_SOURCES) MODEL_DIR=$(METAL_ECO_SOURCES)/model \
  FOUR_STATE_SOURCES="$(sort $(wildcard tb/models/*.sv)) $(METAL_ECO_RTL_FILES) tests/four_state_reset_tb.sv"

# RESULTS
METAL_ECO_RESULTS = REPORT_DIR=$(METAL_ECO_OUT)/reports BENCH_DIR=$(METAL_ECO_OUT)/bench \
  STREAM_RUN=$(METAL_ECO_OUT)/power_window/rtl.log POWER_DIR=$(METAL_ECO_OUT)/power_full_rate \
  SCAN_DIR=$(METAL_ECO_OUT)/scan_shift HANDOFF_DIR=$(METAL_ECO_OUT)/handoff \
  HANDOFF_CHECK_DIR=$(METAL_ECO_OUT)/handoff_check TOP_VIEW_DIR=$(METAL_ECO_TOP_VIEWS)

METAL_ECO_VARIABLES = $(METAL_ECO_LEVELS) $(METAL_ECO_SIGNOFF) $(METAL_ECO_BENCH) $(METAL_ECO_RESULTS)

.PHONY: metal-eco-reports metal-eco-project-reports metal-eco-power-full-rate metal-eco-scan-shift-tile \
  metal-eco-scan-shift-top metal-eco-check-floorplan metal-eco-equiv-tile metal-eco-equiv-top metal-eco-equiv-synth \
  metal-eco-timing-correlation metal-eco-handoff metal-eco-power-window metal-eco-rerouted-nets

# EVERY CHECK
# Every step runs; the target fails afterwards if any failed.
METAL_ECO_STEPS = metal-eco-equiv-tile metal-eco-equiv-top metal-eco-equiv-synth metal-eco-project-reports \
  metal-eco-power-full-rate metal-eco-scan-shift-tile metal-eco-scan-shift-top metal-eco-check-floorplan \
  metal-eco-timing-correlation metal-eco-handoff metal-eco-rerouted-nets

metal-eco-reports:
	@failed=""; \
	for step in $(METAL_ECO_STEPS); do $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "metal-eco-reports failed:$$failed"; exit 1; fi

# MEASUREMENT REPORTS
# The bench's workload run on the patched sources goes first, since the latency report reads it.
metal-eco-project-reports: metal-eco-inputs
	-$(MAKE) --no-print-directory $(METAL_ECO_VARIABLES) $(METAL_ECO_OUT)/bench/workload.log
	$(MAKE) --no-print-directory $(METAL_ECO_VARIABLES) reports

metal-eco-power-window: metal-eco-inputs
	$(MAKE) --no-print-directory $(METAL_ECO_VARIABLES) power-window

# It reads the stacked drop of metal-eco-project-reports.
metal-eco-power-full-rate: metal-eco-inputs
	$(MAKE) --no-print-directory $(METAL_ECO_VARIABLES) power-full-rate

metal-eco-timing-correlation: metal-eco-inputs
	$(MAKE) --no-print-directory $(METAL_ECO_VARIABLES) timing-correlation

# SCAN
# The mask flop is clocked and stitched into a chain of the register port; the other spare flops
# stay tied and out of the chains, as scripts/scan_chains.py takes them by name.
metal-eco-scan-shift-tile: metal-eco-inputs
	$(MAKE) --no-print-directory $(METAL_ECO_VARIABLES) scan-shift-tile

metal-eco-scan-shift-top: metal-eco-inputs
	$(MAKE) --no-print-directory $(METAL_ECO_VARIABLES) scan-shift-top

# HAND-OFF
# The top's views and files come from the metal-only build, the tile's from release 1.5's ECO.
metal-eco-handoff: metal-eco-inputs
	$(MAKE) --no-print-directory $(METAL_ECO_VARIABLES) handoff HANDOFF_LEVELS_BUILT=

# FLOORPLAN AND UTILIZATION
metal-eco-check-floorplan: TILE_DIR = $(metal_eco_tile)
metal-eco-check-floorplan: TOP_TILE_LEF = $(metal_eco_top)/views/bf_tile.lef
metal-eco-check-floorplan: metal-eco-inputs
	$(TOP_CHECK) --def $(metal_eco_top)/final/essence_bf.def --final-def $(metal_eco_top)/final/essence_bf.def

# EQUIVALENCE
# The final netlists against the patched RTL, and the top's also against its synthesis, the
# configuration's files.synth. That proof takes the synthesized netlist as its reference, with the
# tile's RTL for the black box's ports.
METAL_ECO_EQUIV_DIR = $(METAL_ECO_OUT)/equiv
METAL_ECO_TILE_RTL = $(addprefix $(METAL_ECO_SOURCES)/,$(TILE_RTL))
METAL_ECO_TOP_RTL = $(addprefix $(METAL_ECO_SOURCES)/,$(TOP_RTL))
METAL_ECO_TILE_STAGES ?= $(TILE_DIR)/synth/stages
METAL_ECO_TOP_STAGES ?= $(METAL_ECO_TOP)/synth/stages

metal-eco-equiv-tile: metal-eco-inputs $(LIB_STAMP)
	$(EQUIV_TILE) $(METAL_ECO_EQUIV_DIR)/bf_tile $(metal_eco_tile)/final/bf_tile.v $(METAL_ECO_TILE_STAGES) \
	  $(METAL_ECO_TILE_RTL)
	touch $(METAL_ECO_EQUIV_DIR)/bf_tile/passed

metal-eco-equiv-top: metal-eco-inputs $(LIB_STAMP)
	$(EQUIV_TOP) $(METAL_ECO_EQUIV_DIR)/essence_bf $(metal_eco_top)/final/essence_bf.v $(METAL_ECO_TOP_STAGES) \
	  $(METAL_ECO_TOP_RTL)
	touch $(METAL_ECO_EQUIV_DIR)/essence_bf/passed

metal-eco-equiv-synth: metal-eco-inputs $(LIB_STAMP)
	$(EQUIV_TOP) $(METAL_ECO_EQUIV_DIR)/essence_bf_synth $(metal_eco_top)/final/essence_bf.v $(METAL_ECO_TOP_STAGES) \
	  $(metal_eco_top)/synth/essence_bf.v $(METAL_ECO_TILE_RTL)
	touch $(METAL_ECO_EQUIV_DIR)/essence_bf_synth/passed

# REROUTED NETS
# The nets that the frozen check of the sign-off run counts as rerouted, by kind.
metal-eco-rerouted-nets:
	mkdir -p $(METAL_ECO_OUT)/reports
	status=0; \
	$(PYTHON) scripts/rerouted_nets.py --run $(METAL_ECO_TOP_RUN) --nets $(METAL_ECO_OUT)/reports/rerouted_nets.tsv \
	  --report $(METAL_ECO_OUT)/reports/rerouted_nets.rpt > /dev/null || status=1; \
	cat $(METAL_ECO_OUT)/reports/rerouted_nets.rpt; \
	exit $$status
