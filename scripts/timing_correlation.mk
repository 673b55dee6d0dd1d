# TIMING CORRELATION
# The flow's final timing of each level against the level's sign-off run, on the sign-off's 20 worst
# ends of each mode, hold at FF and setup at SS. The final stage's timing session is repeated on its
# database and its own extraction, both corners loaded: in func with the flow's constraints and the
# test controls held at 0, as the stage summary's func rows, and in shift with the shift
# constraints. The func session must read the stage summary's worst slacks again.
CORRELATION_DIR = $(REPORT_DIR)/timing_correlation
TILE_STAGE_SUMMARY ?= $(TILE_DIR)/final/summary.rpt
TOP_STAGE_SUMMARY ?= $(TOP_DIR)/final/summary.rpt
CORRELATION = $(PYTHON) scripts/timing_correlation.py
CORRELATION_MODES = func shift
correlation_sdc = constraints/$(1).$(if $(filter func,$(2)),flow,$(2)).sdc
correlation_source = --source "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . 2>/dev/null \
  || echo ', tree not clean'), build $$(readlink -f $(BUILD))"

# $(1) level, $(2) mode, $(3) database, $(4) parasitics
define correlation_session
	rm -rf $(CORRELATION_DIR)/$(1).$(2) && mkdir -p $(CORRELATION_DIR)/$(1).$(2)
	-LEVEL_TOP=$(1) MODE=$(2) LEVEL_ODB=$(3) LEVEL_SPEF=$(4) MODE_SDC=$(call correlation_sdc,$(1),$(2)) \
	  TILE_LIB=$(TILE_VIEWS)/bf_tile.ss.lib TILE_LIB_FF=$(TILE_VIEWS)/bf_tile.ff.lib OUT=$(CORRELATION_DIR)/$(1).$(2) \
	  $(PNR) -log $(CORRELATION_DIR)/$(1).$(2)/session.log scripts/timing_correlation.tcl > /dev/null
endef

correlation_sessions = $(foreach mode,$(CORRELATION_MODES),--session $(mode)=$(CORRELATION_DIR)/$(1).$(mode))

.PHONY: timing-correlation timing-correlation-fault

timing-correlation: $(LIB_STAMP)
	$(call correlation_session,bf_tile,func,$(TILE_FINAL_ODB),$(TILE_FINAL_SPEF))
	$(call correlation_session,bf_tile,shift,$(TILE_FINAL_ODB),$(TILE_FINAL_SPEF))
	$(call correlation_session,essence_bf,func,$(TOP_FINAL_ODB),$(TOP_FINAL_SPEF))
	$(call correlation_session,essence_bf,shift,$(TOP_FINAL_ODB),$(TOP_FINAL_SPEF))
	@status=0; \
	$(CORRELATION) --level bf_tile --signoff $(TILE_SIGNOFF_RUN) --stage-summary $(TILE_STAGE_SUMMARY) \
	  $(call correlation_sessions,bf_tile) $(correlation_source) \
	  --report $(REPORT_DIR)/timing_correlation_bf_tile.rpt || status=1; \
	$(CORRELATION) --level essence_bf --signoff $(TOP_SIGNOFF_RUN) --stage-summary $(TOP_STAGE_SUMMARY) \
	  $(call correlation_sessions,essence_bf) $(correlation_source) \
	  --report $(REPORT_DIR)/timing_correlation_essence_bf.rpt || status=1; \
	exit $$status

# The intact case passes. The same case fails once the sign-off's FF end list of func has lost its
# hold rows and the flow's shift session its setup ends.
CORRELATION_CASE = tests/cases/timing_correlation
CORRELATION_FAULT_DIR = $(REPORT_FAULT_DIR)/timing_correlation
correlation_case = $(CORRELATION) --level essence_bf --signoff $(1)/signoff --stage-summary $(1)/stage_summary.rpt \
  $(foreach mode,$(CORRELATION_MODES),--session $(mode)=$(1)/$(mode)) --ends 3

timing-correlation-fault:
	rm -rf $(CORRELATION_FAULT_DIR) && mkdir -p $(CORRELATION_FAULT_DIR)
	$(call correlation_case,$(CORRELATION_CASE)) --report $(CORRELATION_FAULT_DIR)/intact.rpt \
	  > $(CORRELATION_FAULT_DIR)/intact.log
	cp -r $(CORRELATION_CASE) $(CORRELATION_FAULT_DIR)/cut
	sed -i '/^slack\tmin\t/d' $(CORRELATION_FAULT_DIR)/cut/signoff/timing/func/FF/sta.tsv
	sed -i '/(MET)$$/d' $(CORRELATION_FAULT_DIR)/cut/shift/setup_ss.rpt
	if $(call correlation_case,$(CORRELATION_FAULT_DIR)/cut) --report $(CORRELATION_FAULT_DIR)/cut.rpt \
	  > $(CORRELATION_FAULT_DIR)/cut.log; then \
	  echo "timing-correlation-fault: the comparison passed reports without their ends"; exit 1; fi
	grep -q '^FAIL correlation\.essence_bf\.func\.hold_ff .*no min slack rows' $(CORRELATION_FAULT_DIR)/cut.log
	grep -q '^FAIL correlation\.essence_bf\.shift\.setup_ss .*setup_ss.rpt: no ends' $(CORRELATION_FAULT_DIR)/cut.log
	grep -h '^FAIL' $(CORRELATION_FAULT_DIR)/cut.log
