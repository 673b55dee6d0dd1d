# MEASUREMENT REPORTS: TIMER AND SIMULATOR RUNS
# laypnr times both levels linked flat and Poppy runs the four-state reset testbench; the scripts
# stand in scripts/ and the shared variables in scripts/reports.mk. A tool run that stops is not
# fatal here, because the judging script then fails for want of its results.

FOUR_STATE_SIM = poppy sim --threads $(THREADS) --build-threads $(THREADS)
TILE_INSTANCES = $(foreach index,0 1 2 3 4 5 6 7,u_tile_$(index))
FUNC_SDC = constraints/essence_bf.func.sdc
SHIFT_SDC = constraints/essence_bf.shift.sdc

# LEVELS
# $(1): folder for the netlist and estimated parasitics of each level that has no final files.
report_tile_netlist = $(if $(tile_final),$(TILE_FINAL_NETLIST),$(1)/bf_tile.v)
report_tile_spef = $(if $(tile_final),$(TILE_FINAL_SPEF),$(1)/bf_tile.spef)
report_top_netlist = $(if $(top_final),$(TOP_FINAL_NETLIST),$(1)/essence_bf.v)
report_top_spef = $(if $(top_final),$(TOP_FINAL_SPEF),$(1)/essence_bf.spef)
both_final = $(and $(tile_final),$(top_final))
report_clocks = $(if $(both_final),propagated,ideal)
report_tile_source = $(if $(tile_final),final $(TILE_FINAL_NETLIST) $(TILE_FINAL_SPEF),placed $(TILE_PLACED_DEF))
report_top_source = $(if $(top_final),final $(TOP_FINAL_NETLIST) $(TOP_FINAL_SPEF),placed $(TOP_PLACED_DEF))
report_sources = --source "tile: $(report_tile_source)" --source "top: $(report_top_source)" \
  --source "clocks $(report_clocks); a placed level has estimated parasitics"

define report_levels
	rm -rf $(1) && mkdir -p $(1)
	$(if $(tile_final),,-LEVEL_DEF=$(TILE_PLACED_DEF) MACRO_LEFS= OUT_NETLIST=$(1)/bf_tile.v OUT_SPEF=$(1)/bf_tile.spef \
	  $(PNR) -log $(1)/bf_tile.log scripts/level_snapshot.tcl > /dev/null)
	$(if $(top_final),,-LEVEL_DEF=$(TOP_PLACED_DEF) MACRO_LEFS="$(REPORT_TILE_LEF) $(REPORT_SRAM_LEF)" \
	  OUT_NETLIST=$(1)/essence_bf.v OUT_SPEF=$(1)/essence_bf.spef \
	  $(PNR) -log $(1)/essence_bf.log scripts/level_snapshot.tcl > /dev/null)
endef

# FLAT SESSION
# $(1) session folder, $(2) constraints, $(3) corner, $(4) clocks, $(5) level folder.
define flat_session
	rm -rf $(1) && mkdir -p $(1)
	-CORNER=$(3) CLOCKS=$(4) MODE_SDC=$(2) OUT=$(1) TILE_INSTANCES="$(TILE_INSTANCES)" \
	  TILE_NETLIST=$(call report_tile_netlist,$(5)) TILE_SPEF=$(call report_tile_spef,$(5)) \
	  TOP_NETLIST=$(call report_top_netlist,$(5)) TOP_SPEF=$(call report_top_spef,$(5)) \
	  $(PNR) -log $(1)/session.log scripts/flat_timing.tcl > /dev/null
endef

report_inputs = --input tile_netlist=$(call report_tile_netlist,$(1)) --input tile_spef=$(call report_tile_spef,$(1)) \
  --input top_netlist=$(call report_top_netlist,$(1)) --input top_spef=$(call report_top_spef,$(1))

# FLAT TIMING
FLAT_DIR = $(REPORT_DIR)/flat_timing
FLAT_SESSIONS = func_ss func_ff shift_ss shift_ff

flat-timing: $(LIB_STAMP)
	$(call report_levels,$(FLAT_DIR)/levels)
	$(call flat_session,$(FLAT_DIR)/func_ss,$(FUNC_SDC),ss,$(report_clocks),$(FLAT_DIR)/levels)
	$(call flat_session,$(FLAT_DIR)/func_ff,$(FUNC_SDC),ff,$(report_clocks),$(FLAT_DIR)/levels)
	$(call flat_session,$(FLAT_DIR)/shift_ss,$(SHIFT_SDC),ss,$(report_clocks),$(FLAT_DIR)/levels)
	$(call flat_session,$(FLAT_DIR)/shift_ff,$(SHIFT_SDC),ff,$(report_clocks),$(FLAT_DIR)/levels)
	$(PYTHON) scripts/flat_timing.py $(foreach session,$(FLAT_SESSIONS),--session $(session)=$(FLAT_DIR)/$(session)) \
	  $(report_sources) $(call report_inputs,$(FLAT_DIR)/levels) --report $(REPORT_DIR)/flat_timing.rpt

# STAGE BALANCE
STAGE_DIR = $(REPORT_DIR)/stage_balance

stage-balance: $(LIB_STAMP)
	$(call report_levels,$(STAGE_DIR)/levels)
	$(call flat_session,$(STAGE_DIR)/func_ss,$(FUNC_SDC),ss,$(report_clocks),$(STAGE_DIR)/levels)
	$(PYTHON) scripts/stage_balance.py --session $(STAGE_DIR)/func_ss $(report_sources) $(used_spares) \
	  --report $(REPORT_DIR)/stage_balance.rpt

# CLOCKS
# The tile is timed alone from its clk port, and both levels flat from the top's, once each has
# its final files; until then the judging finds no clock tree.
CLOCK_DIR = $(REPORT_DIR)/clock_report

clock-report: $(LIB_STAMP)
	$(call report_levels,$(CLOCK_DIR)/levels)
	rm -rf $(CLOCK_DIR)/tile $(CLOCK_DIR)/flat && mkdir -p $(CLOCK_DIR)/tile
	$(if $(tile_final),-CORNER=ss OUT=$(CLOCK_DIR)/tile MACRO_LEFS= MACRO_LIBS= LEVEL_TOP=bf_tile \
	  LEVEL_NETLIST=$(TILE_FINAL_NETLIST) LEVEL_SPEF=$(TILE_FINAL_SPEF) LEVEL_SDC=constraints/bf_tile.func.sdc \
	  $(PNR) -log $(CLOCK_DIR)/tile/session.log scripts/clock_level.tcl > /dev/null)
	$(if $(both_final),$(call flat_session,$(CLOCK_DIR)/flat,$(FUNC_SDC),ss,propagated,$(CLOCK_DIR)/levels))
	$(PYTHON) scripts/clock_report.py \
	  --tree tile=bf_tile:$(call report_tile_netlist,$(CLOCK_DIR)/levels) \
	  --tree top=essence_bf:$(call report_top_netlist,$(CLOCK_DIR)/levels) \
	  $(addprefix --lef ,$(REPORT_CELL_LEFS) $(REPORT_SRAM_LEF) $(REPORT_TILE_LEF)) \
	  --tile-session $(CLOCK_DIR)/tile --flat-session $(CLOCK_DIR)/flat --report $(REPORT_DIR)/clock_report.rpt

# FOUR-STATE RESET
# The whole top's RTL from X, with the kit cells' models, in its own short testbench.
FOUR_STATE_DIR = $(REPORT_DIR)/four_state_reset
FOUR_STATE_SOURCES = $(sort $(wildcard tb/models/*.sv)) $(sort $(wildcard rtl/*.sv)) tests/four_state_reset_tb.sv
FOUR_STATE_RUN = $(FOUR_STATE_SIM) --top four_state_reset_tb --seed 1

four-state-reset:
	rm -rf $(FOUR_STATE_DIR) && mkdir -p $(FOUR_STATE_DIR)
	-$(FOUR_STATE_RUN) $(FOUR_STATE_SOURCES) > $(FOUR_STATE_DIR)/simulation.log 2>&1
	$(PYTHON) scripts/four_state_reset.py --log $(FOUR_STATE_DIR)/simulation.log \
	  --report $(REPORT_DIR)/four_state_reset.rpt

# The output stage with the reset taken off ring_out_valid.
FOUR_STATE_FAULT_DIR = $(REPORT_FAULT_DIR)/four_state_reset

four-state-reset-fault:
	rm -rf $(FOUR_STATE_FAULT_DIR) && mkdir -p $(FOUR_STATE_FAULT_DIR)
	sed -f tests/cases/four_state_reset/ring_out_valid_unreset.sed rtl/bf_ring_output.sv \
	  > $(FOUR_STATE_FAULT_DIR)/bf_ring_output.sv
	! cmp -s rtl/bf_ring_output.sv $(FOUR_STATE_FAULT_DIR)/bf_ring_output.sv
	-$(FOUR_STATE_RUN) $(filter-out rtl/bf_ring_output.sv,$(FOUR_STATE_SOURCES)) \
	  $(FOUR_STATE_FAULT_DIR)/bf_ring_output.sv > $(FOUR_STATE_FAULT_DIR)/simulation.log 2>&1
	if $(PYTHON) scripts/four_state_reset.py --log $(FOUR_STATE_FAULT_DIR)/simulation.log \
	  --report $(FOUR_STATE_FAULT_DIR)/four_state_reset.rpt > $(FOUR_STATE_FAULT_DIR)/judge.log; then \
	  echo "four-state-reset-fault: the check passed a bad input"; exit 1; fi
	grep '^FAIL four_state\.ring_out_valid ' $(FOUR_STATE_FAULT_DIR)/judge.log
