# ECO REPORTS
# The project's checks of the release, run again on the ECO's layouts, views and sign-off runs,
# with the results under the ECO's build folder. Each check is the released target, run by a make
# of its own that names the ECO's files and configurations on its command line. TILE_DIR, TOP_DIR
# and TOP_TILE_LEF are never named there: they key the released flow's rules, and a check that
# named them would rebuild the released flow into the ECO's folders. The equivalence proofs and
# the floorplan check have the flow's stages as prerequisites of their released targets, so they
# have rules of their own here.

# ECO BUILD
ECO_BUILD ?= $(BUILD)/eco
ECO_SOURCES ?= $(ECO_BUILD)/src
ECO_TILE ?= $(ECO_BUILD)/bf_tile
ECO_TOP ?= $(ECO_BUILD)/essence_bf
ECO_TILE_RUN ?= $(BUILD)/signoff/bf_tile_eco
ECO_TOP_RUN ?= $(BUILD)/signoff/essence_bf_eco
ECO_TILE_CONFIG ?= signoff/bf_tile_eco.toml
ECO_TOP_CONFIG ?= signoff/essence_bf_eco.toml
ECO_TILE_LIMITS ?= signoff/bf_tile_eco.limits.toml
ECO_TOP_LIMITS ?= signoff/essence_bf_eco.limits.toml

# Results, and the top's timing views and abstract, which the hand-off writes.
ECO_OUT ?= $(ECO_BUILD)
ECO_TOP_VIEWS ?= $(ECO_TOP)/views

# LEVELS
# The checks read the ECO's layouts and views through links in a folder of their own. The ECO's
# flow makes these files by rules that lead back to the released flow's files, which are older
# than the repository's scripts, so make would rebuild the released flow on the way. No rule
# names a link, and make only sees that it is there. Every link is made afresh, and a missing file
# stops the ECO's checks.
ECO_INPUTS = $(ECO_OUT)/inputs
ECO_TILE_FILES = $(addprefix final/bf_tile.,v spef def odb gds) final/summary.rpt \
  $(addprefix views/bf_tile.,ss.lib ff.lib tt.lib lef)
ECO_TOP_FILES = $(addprefix final/essence_bf.,v spef def odb gds) final/summary.rpt views/bf_tile.lef \
  synth/essence_bf.v
eco_tile = $(ECO_INPUTS)/bf_tile
eco_top = $(ECO_INPUTS)/essence_bf

# $(1) level folder, $(2) its files, $(3) folder of links
define eco_links
	@missing=""; \
	for file in $(2); do \
	  if [ -f $(1)/$$file ]; then mkdir -p $$(dirname $(3)/$$file) && ln -s $(abspath $(1))/$$file $(3)/$$file; \
	  else missing="$$missing $(1)/$$file"; fi; \
	done; \
	if [ -n "$$missing" ]; then echo "eco-inputs: missing:$$missing"; exit 1; fi
endef

.PHONY: eco-inputs
eco-inputs:
	rm -rf $(ECO_INPUTS) && mkdir -p $(ECO_INPUTS)
	$(call eco_links,$(ECO_TILE),$(ECO_TILE_FILES),$(eco_tile))
	$(call eco_links,$(ECO_TOP),$(ECO_TOP_FILES),$(eco_top))
	@cd $(ECO_INPUTS) && find . -type l -printf '%P -> %l\n' | sort > files.txt

# A placed DEF is named only so that no report falls back to the release's placement. The tile's
# synthesis is the released one, as its sign-off configuration says.
ECO_LEVELS = \
  TILE_FINAL_NETLIST=$(eco_tile)/final/bf_tile.v TILE_FINAL_SPEF=$(eco_tile)/final/bf_tile.spef \
  TILE_FINAL_DEF=$(eco_tile)/final/bf_tile.def TILE_FINAL_ODB=$(eco_tile)/final/bf_tile.odb \
  TILE_FINAL_GDS=$(eco_tile)/final/bf_tile.gds TILE_PLACED_DEF=$(eco_tile)/final/bf_tile.def \
  TILE_VIEWS=$(eco_tile)/views TILE_STAGE_SUMMARY=$(eco_tile)/final/summary.rpt \
  TOP_FINAL_NETLIST=$(eco_top)/final/essence_bf.v TOP_FINAL_SPEF=$(eco_top)/final/essence_bf.spef \
  TOP_FINAL_DEF=$(eco_top)/final/essence_bf.def TOP_FINAL_ODB=$(eco_top)/final/essence_bf.odb \
  TOP_FINAL_GDS=$(eco_top)/final/essence_bf.gds TOP_PLACED_DEF=$(eco_top)/final/essence_bf.def \
  TOP_SYNTH_NETLIST=$(eco_top)/synth/essence_bf.v REPORT_TOP_TILE_LEF=$(eco_top)/views/bf_tile.lef \
  TOP_STAGE_SUMMARY=$(eco_top)/final/summary.rpt

# SIGN-OFF RUNS AND CONFIGURATIONS
ECO_SIGNOFF = \
  TILE_SIGNOFF_RUN=$(ECO_TILE_RUN) TILE_SIGNOFF_REPORT=$(ECO_TILE_RUN)/report.json TOP_SIGNOFF_RUN=$(ECO_TOP_RUN) \
  TOP_CONFIG=$(ECO_TOP_CONFIG) TILE_LIMITS=$(ECO_TILE_LIMITS) TOP_LIMITS=$(ECO_TOP_LIMITS) \
  POWER_WINDOW_CONFIGS="bf_tile_eco=$(ECO_TILE_CONFIG) essence_bf_eco=$(ECO_TOP_CONFIG)"

# PATCHED SOURCES
# The bench and its vectors, the model and the RTL come from the ECO's sources. The cell models of
# tb/models belong to the kit's cells and the SRAM, which the change leaves alone.
ECO_RTL_FILES = $(sort $(wildcard $(ECO_SOURCES)/rtl/*.sv))
ECO_BENCH = BENCH_RTL_DIR=$(ECO_SOURCES)/rtl BENCH_TB_DIR=$(ECO_SOURCES)/tb BENCH_WORK_DIR=$(ECO_SOURCES) \
  MODEL_DIR=$(ECO_SOURCES)/model \
  FOUR_STATE_SOURCES="$(sort $(wildcard tb/models/*.sv)) $(ECO_RTL_FILES) tests/four_state_reset_tb.sv"

# RESULTS
ECO_RESULTS = REPORT_DIR=$(ECO_OUT)/reports BENCH_DIR=$(ECO_OUT)/bench STREAM_RUN=$(ECO_OUT)/power_window/rtl.log \
  POWER_DIR=$(ECO_OUT)/power_full_rate SCAN_DIR=$(ECO_OUT)/scan_shift HANDOFF_DIR=$(ECO_OUT)/handoff \
  HANDOFF_CHECK_DIR=$(ECO_OUT)/handoff_check TOP_VIEW_DIR=$(ECO_TOP_VIEWS)

ECO_VARIABLES = $(ECO_LEVELS) $(ECO_SIGNOFF) $(ECO_BENCH) $(ECO_RESULTS)

.PHONY: eco-reports eco-project-reports eco-power-full-rate eco-scan-shift-tile eco-scan-shift-top \
  eco-check-floorplan eco-equiv-tile eco-equiv-top eco-timing-correlation eco-handoff eco-power-window

# EVERY CHECK
# Every step runs; the target fails afterwards if any failed.
ECO_STEPS = eco-equiv-tile eco-equiv-top eco-project-reports eco-power-full-rate eco-scan-shift-tile \
  eco-scan-shift-top eco-check-floorplan eco-timing-correlation eco-handoff

eco-reports:
	@failed=""; \
	for step in $(ECO_STEPS); do $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "eco-reports failed:$$failed"; exit 1; fi

# MEASUREMENT REPORTS
# The bench's workload run on the patched sources goes first, since the latency report reads it.
eco-project-reports: eco-inputs
	-$(MAKE) --no-print-directory $(ECO_VARIABLES) $(ECO_OUT)/bench/workload.log
	$(MAKE) --no-print-directory $(ECO_VARIABLES) reports

eco-power-window: eco-inputs
	$(MAKE) --no-print-directory $(ECO_VARIABLES) power-window

# It reads the stacked drop of eco-project-reports.
eco-power-full-rate: eco-inputs
	$(MAKE) --no-print-directory $(ECO_VARIABLES) power-full-rate

eco-timing-correlation: eco-inputs
	$(MAKE) --no-print-directory $(ECO_VARIABLES) timing-correlation

# SCAN
eco-scan-shift-tile: eco-inputs
	$(MAKE) --no-print-directory $(ECO_VARIABLES) scan-shift-tile

eco-scan-shift-top: eco-inputs
	$(MAKE) --no-print-directory $(ECO_VARIABLES) scan-shift-top

# HAND-OFF
# The levels' files are the links, which eco-inputs has checked. The integration notes describe the
# metal-only design, whose hand-off (make metal-eco-handoff) checks them against its views; this
# one is read back as before, but for the notes.
eco-handoff: eco-inputs
	$(MAKE) --no-print-directory $(ECO_VARIABLES) handoff HANDOFF_LEVELS_BUILT= \
	  HANDOFF_CHECKS="check-handoff-timing check-handoff-abstract"

# FLOORPLAN AND UTILIZATION
# The ECO keeps the released placement and has no placed DEF of its own, so its final DEF stands
# for the placed one. The check's tile files are set for this target alone.
eco-check-floorplan: TILE_DIR = $(eco_tile)
eco-check-floorplan: TOP_TILE_LEF = $(eco_top)/views/bf_tile.lef
eco-check-floorplan: eco-inputs
	$(TOP_CHECK) --def $(eco_top)/final/essence_bf.def --final-def $(eco_top)/final/essence_bf.def

# EQUIVALENCE
# The ECO's final netlists against the patched RTL, as tools/equiv.mk proves the released ones,
# every time they run. The tile keeps its released synthesis, whose stages serve as hints; the top
# takes the stages of the patched RTL's synthesis.
ECO_EQUIV_DIR = $(ECO_OUT)/equiv
ECO_TILE_RTL = $(addprefix $(ECO_SOURCES)/,$(TILE_RTL))
ECO_TOP_RTL = $(addprefix $(ECO_SOURCES)/,$(TOP_RTL))
ECO_TILE_STAGES ?= $(TILE_DIR)/synth/stages
ECO_TOP_STAGES ?= $(ECO_TOP)/synth/stages

eco-equiv-tile: eco-inputs $(LIB_STAMP)
	$(EQUIV_TILE) $(ECO_EQUIV_DIR)/bf_tile $(eco_tile)/final/bf_tile.v $(ECO_TILE_STAGES) $(ECO_TILE_RTL)
	touch $(ECO_EQUIV_DIR)/bf_tile/passed

eco-equiv-top: eco-inputs $(LIB_STAMP)
	$(EQUIV_TOP) $(ECO_EQUIV_DIR)/essence_bf $(eco_top)/final/essence_bf.v $(ECO_TOP_STAGES) $(ECO_TOP_RTL)
	touch $(ECO_EQUIV_DIR)/essence_bf/passed
