# MEASUREMENT REPORTS
# Reports that run the timer or the simulator stand in tools/reports.mk. Each NAME-fault target
# must see its check fail on a bad input from tests/cases/.

REPORT_DIR = $(BUILD)/reports
REPORT_FAULT_DIR = $(REPORT_DIR)/fault
PYTHON ?= python3
REPORT_CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
REPORT_SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
REPORT_TILE_LEF = $(TILE_VIEWS)/bf_tile.lef

# LEVEL FILES
# A level is read from its final netlist and parasitics once both exist, else from its placement.
# The reports and the hand-off read the levels through these names only, so that another build
# of the same files (the ECO's) can be named on the command line; the flow's own rules stay on
# TILE_DIR and TOP_DIR.
TILE_FINAL_NETLIST ?= $(TILE_DIR)/final/bf_tile.v
TILE_FINAL_SPEF ?= $(TILE_DIR)/final/bf_tile.spef
TILE_FINAL_DEF ?= $(TILE_DIR)/final/bf_tile.def
TILE_FINAL_ODB ?= $(TILE_DIR)/final/bf_tile.odb
TILE_FINAL_GDS ?= $(TILE_DIR)/final/bf_tile.gds
TILE_PLACED_DEF ?= $(TILE_DIR)/place/bf_tile.def
TILE_VIEWS ?= $(TILE_DIR)/views
TOP_FINAL_NETLIST ?= $(TOP_DIR)/final/essence_bf.v
TOP_FINAL_SPEF ?= $(TOP_DIR)/final/essence_bf.spef
TOP_FINAL_DEF ?= $(TOP_DIR)/final/essence_bf.def
TOP_FINAL_ODB ?= $(TOP_DIR)/final/essence_bf.odb
TOP_FINAL_GDS ?= $(TOP_DIR)/final/essence_bf.gds
TOP_PLACED_DEF ?= $(TOP_DIR)/place/essence_bf.def
REPORT_TOP_TILE_LEF ?= $(TOP_TILE_LEF)

# SIGN-OFF CONFIGURATIONS
TOP_CONFIG ?= signoff/essence_bf.toml
TILE_LIMITS ?= signoff/bf_tile.limits.toml
TOP_LIMITS ?= signoff/essence_bf.limits.toml

tile_final = $(and $(wildcard $(TILE_FINAL_NETLIST)),$(wildcard $(TILE_FINAL_SPEF)))
top_final = $(and $(wildcard $(TOP_FINAL_NETLIST)),$(wildcard $(TOP_FINAL_SPEF)))

REPORT_TARGETS = latency-report stage-balance flat-timing slvt-share four-state-reset clock-report tile-supply-drop \
  power-report hold-audit power-window
REPORT_FAULTS = $(addsuffix -fault,$(REPORT_TARGETS)) stage-balance-spare-fault power-report-spare-fault \
  rerouted-nets-fault

# A metal-only change's connection list. The spare cells that it names join the stage-balance rank
# table as register-port registers and count as logic in the top's power report.
USED_SPARES ?=
used_spares = $(if $(USED_SPARES),--used-spares $(USED_SPARES))

.PHONY: reports report-faults $(REPORT_TARGETS) $(REPORT_FAULTS)

# Every report runs; the target fails afterwards if any failed.
REPORT_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

reports:
	@failed=""; \
	for target in $(REPORT_TARGETS); do $(REPORT_MAKE) $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "reports failed:$$failed"; exit 1; fi

report-faults:
	@failed=""; \
	for target in $(REPORT_FAULTS); do $(REPORT_MAKE) $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "fault demonstrations failed:$$failed"; exit 1; fi

# LATENCY
# Register stages from the sample pins to the ring output, on the synthesized netlists until the
# final ones exist, and the bench's measured figure.
LATENCY = $(PYTHON) scripts/latency_report.py $(addprefix --lef ,$(REPORT_CELL_LEFS) $(REPORT_SRAM_LEF))
TILE_SYNTH_NETLIST ?= $(TILE_DIR)/synth/bf_tile.v
TOP_SYNTH_NETLIST ?= $(TOP_DIR)/synth/essence_bf.v
latency_tile_netlist = $(or $(wildcard $(TILE_FINAL_NETLIST)),$(TILE_SYNTH_NETLIST))
latency_top_netlist = $(or $(wildcard $(TOP_FINAL_NETLIST)),$(TOP_SYNTH_NETLIST))

latency-report:
	$(LATENCY) --top-netlist $(latency_top_netlist) --tile-netlist $(latency_tile_netlist) \
	  --bench-log $(BENCH_DIR)/workload.log --rtl-dir $(BENCH_RTL_DIR) --report $(REPORT_DIR)/latency.rpt

# One more register in front of a product bit of beam 5, and a bench that measured 11 cycles.
latency-report-fault:
	mkdir -p $(REPORT_FAULT_DIR)
	$(PYTHON) tests/insert_register.py --netlist $(TILE_DIR)/synth/bf_tile.v \
	  --register "$$(cat tests/cases/latency/extra_stage_register.txt)" > $(REPORT_FAULT_DIR)/bf_tile_extra_stage.v
	if $(LATENCY) --top-netlist $(TOP_DIR)/synth/essence_bf.v --tile-netlist $(REPORT_FAULT_DIR)/bf_tile_extra_stage.v \
	  --bench-log tests/cases/latency/workload_late.log --report $(REPORT_FAULT_DIR)/latency.rpt \
	  > $(REPORT_FAULT_DIR)/latency.log; then \
	  echo "latency-report-fault: the report passed a bad input"; exit 1; fi
	test $$(grep -cE '^FAIL latency\.(beam5\.i|beams_identical|bench) ' $(REPORT_FAULT_DIR)/latency.log) -eq 3
	grep '^FAIL' $(REPORT_FAULT_DIR)/latency.log

# SLVT SHARE
slvt_tile_def = $(or $(wildcard $(TILE_FINAL_DEF)),$(TILE_PLACED_DEF))
slvt_top_def = $(or $(wildcard $(TOP_FINAL_DEF)),$(TOP_PLACED_DEF))

slvt-share:
	$(PYTHON) scripts/slvt_share.py --level tile=$(slvt_tile_def) --level top=$(slvt_top_def) \
	  --report $(REPORT_DIR)/slvt_share.rpt

# A tile at 60% SLVT, and a top whose cell list is cut short.
slvt-share-fault:
	mkdir -p $(REPORT_FAULT_DIR)
	if $(PYTHON) scripts/slvt_share.py --level tile=tests/cases/slvt_share/slvt_heavy.def \
	  --level top=tests/cases/slvt_share/short_components.def --report $(REPORT_FAULT_DIR)/slvt_share.rpt \
	  > $(REPORT_FAULT_DIR)/slvt_share.log; then \
	  echo "slvt-share-fault: the report passed a bad input"; exit 1; fi
	test $$(grep -cE '^FAIL slvt\.(tile|top) ' $(REPORT_FAULT_DIR)/slvt_share.log) -eq 2
	grep '^FAIL' $(REPORT_FAULT_DIR)/slvt_share.log

# STAGE BALANCE
# A session whose R4->R5 stage has 100 ps more slack than the rest, with a register the table lacks.
stage-balance-fault:
	mkdir -p $(REPORT_FAULT_DIR)
	if $(PYTHON) scripts/stage_balance.py --session tests/cases/stage_balance/unbalanced \
	  --report $(REPORT_FAULT_DIR)/stage_balance.rpt > $(REPORT_FAULT_DIR)/stage_balance.log; then \
	  echo "stage-balance-fault: the report passed a bad input"; exit 1; fi
	test $$(grep -cE '^FAIL stage\.(balance|rank_table) ' $(REPORT_FAULT_DIR)/stage_balance.log) -eq 2
	grep '^FAIL' $(REPORT_FAULT_DIR)/stage_balance.log

# A session with a clocked spare flop, ranked with the change's list and left unranked by a list
# that lacks the flop.
STAGE_SPARE_CASE = tests/cases/stage_balance/used_spare

stage-balance-spare-fault:
	mkdir -p $(REPORT_FAULT_DIR)
	$(PYTHON) scripts/stage_balance.py --session $(STAGE_SPARE_CASE) --used-spares $(STAGE_SPARE_CASE)/change.tsv \
	  --report $(REPORT_FAULT_DIR)/stage_balance_spare.rpt > $(REPORT_FAULT_DIR)/stage_balance_spare.log
	if $(PYTHON) scripts/stage_balance.py --session $(STAGE_SPARE_CASE) --used-spares $(STAGE_SPARE_CASE)/change_without_flop.tsv \
	  --report $(REPORT_FAULT_DIR)/stage_balance_no_flop.rpt > $(REPORT_FAULT_DIR)/stage_balance_no_flop.log; then \
	  echo "stage-balance-spare-fault: the report passed an unranked spare flop"; exit 1; fi
	test $$(grep -c '^FAIL' $(REPORT_FAULT_DIR)/stage_balance_no_flop.log) -eq 1
	grep '^FAIL stage\.rank_table .*spare_01_sdf_0/D' $(REPORT_FAULT_DIR)/stage_balance_no_flop.log

# FLAT TIMING
# A fast-corner session with a hold miss across a tile edge, and a session that never ran.
flat-timing-fault:
	mkdir -p $(REPORT_FAULT_DIR)
	if $(PYTHON) scripts/flat_timing.py --session func_ff=tests/cases/flat_timing/hold_miss \
	  --session shift_ss=tests/cases/flat_timing/no_session --report $(REPORT_FAULT_DIR)/flat_timing.rpt \
	  > $(REPORT_FAULT_DIR)/flat_timing.log; then \
	  echo "flat-timing-fault: the report passed a bad input"; exit 1; fi
	test $$(grep -cE '^FAIL flat\.(func_ff\.hold|func_ff\.hold_crossing|shift_ss) ' \
	  $(REPORT_FAULT_DIR)/flat_timing.log) -eq 3
	grep '^FAIL' $(REPORT_FAULT_DIR)/flat_timing.log

# CLOCKS
# A top with no clock tree, and a tile whose two flops are clocked 60 ps apart.
clock-report-fault:
	mkdir -p $(REPORT_FAULT_DIR)
	if $(PYTHON) scripts/clock_report.py --tree tile=bf_tile:tests/cases/clock_report/tile_tree.v \
	  --tree top=essence_bf:tests/cases/clock_report/top_no_tree.v $(addprefix --lef ,$(REPORT_CELL_LEFS)) \
	  --tile-session tests/cases/clock_report/tile_session --flat-session tests/cases/clock_report/no_session \
	  --report $(REPORT_FAULT_DIR)/clock_report.rpt > $(REPORT_FAULT_DIR)/clock_report.log; then \
	  echo "clock-report-fault: the report passed a bad input"; exit 1; fi
	test $$(grep -cE '^FAIL clock\.(top\.tree|tile\.skew) ' $(REPORT_FAULT_DIR)/clock_report.log) -eq 2
	grep '^FAIL' $(REPORT_FAULT_DIR)/clock_report.log

# STACKED SUPPLY DROP
# The top's static drop at each tile's supply pins, read from the top's sign-off run, added to the
# tile's own drop from its sign-off report, against the sum of both levels' limits.
TOP_SIGNOFF_RUN ?= $(BUILD)/signoff/essence_bf
TILE_SIGNOFF_REPORT ?= $(BUILD)/signoff/bf_tile/report.json
TILE_SUPPLY_DROP = $(PYTHON) scripts/tile_supply_drop.py --top-limits $(TOP_LIMITS) --tile-limits $(TILE_LIMITS)

tile-supply-drop:
	$(TILE_SUPPLY_DROP) --top-run $(TOP_SIGNOFF_RUN) --tile-report $(TILE_SIGNOFF_REPORT) --def $(TOP_FINAL_DEF) \
	  --tile-lef $(REPORT_TOP_TILE_LEF) --report $(REPORT_DIR)/tile_supply_drop.rpt

# A tile whose own VDD drop is 2.9%, on a top run of two tiles.
tile-supply-drop-fault:
	mkdir -p $(REPORT_FAULT_DIR)
	if $(TILE_SUPPLY_DROP) --top-run tests/cases/tile_supply_drop/top_run \
	  --tile-report tests/cases/tile_supply_drop/tile_report_high_drop.json --def tests/cases/tile_supply_drop/tiles.def \
	  --tile-lef tests/cases/tile_supply_drop/bf_tile.lef --report $(REPORT_FAULT_DIR)/tile_supply_drop.rpt \
	  > $(REPORT_FAULT_DIR)/tile_supply_drop.log; then \
	  echo "tile-supply-drop-fault: the report passed a bad input"; exit 1; fi
	test $$(grep -cE '^FAIL  stack\.u_tile_[04]\.VDD ' $(REPORT_FAULT_DIR)/tile_supply_drop.log) -eq 2
	grep '^FAIL' $(REPORT_FAULT_DIR)/tile_supply_drop.log

# POWER WINDOW
# Every sign-off configuration, released, ECO and metal-only, must take power over the workload's
# stream of channels, as the bench's run shows it: from the edge that loads the first valid output
# to the end of the last.
STREAM_RUN = $(BUILD)/power_window/rtl.log
POWER_WINDOW = $(PYTHON) scripts/power_window.py --run $(STREAM_RUN)
POWER_WINDOW_CONFIGS ?= bf_tile=signoff/bf_tile.toml essence_bf=signoff/essence_bf.toml \
  bf_tile_eco=signoff/bf_tile_eco.toml essence_bf_eco=signoff/essence_bf_eco.toml \
  essence_bf_metal_eco=signoff/essence_bf_metal_eco.toml

.PHONY: power-window power-window-fault
power-window: $(STREAM_RUN)
	$(POWER_WINDOW) $(addprefix --config ,$(POWER_WINDOW_CONFIGS)) --out $(REPORT_DIR)/power_window.txt

# The window fails once it starts one cycle early, and once it ends one cycle short.
power-window-fault: $(STREAM_RUN)
	rm -rf $(REPORT_FAULT_DIR)/power_window && mkdir -p $(REPORT_FAULT_DIR)/power_window
	awk '/^from_ns = /{printf "from_ns = %.3f\n", $$3 - $(BENCH_PERIOD_NS); next} {print}' signoff/essence_bf.toml \
	  > $(REPORT_FAULT_DIR)/power_window/early.toml
	awk '/^to_ns = /{printf "to_ns = %.3f\n", $$3 - $(BENCH_PERIOD_NS); next} {print}' signoff/bf_tile.toml \
	  > $(REPORT_FAULT_DIR)/power_window/short.toml
	! cmp -s signoff/essence_bf.toml $(REPORT_FAULT_DIR)/power_window/early.toml
	! cmp -s signoff/bf_tile.toml $(REPORT_FAULT_DIR)/power_window/short.toml
	if $(POWER_WINDOW) --config essence_bf=$(REPORT_FAULT_DIR)/power_window/early.toml --config bf_tile=$(REPORT_FAULT_DIR)/power_window/short.toml \
	  --out $(REPORT_FAULT_DIR)/power_window/fault.txt > $(REPORT_FAULT_DIR)/power_window/fault.log; then \
	  echo "power-window-fault: the check passed a window outside the stream"; exit 1; fi
	grep -q '^FAIL power_window\.essence_bf .*leaves the stream' $(REPORT_FAULT_DIR)/power_window/fault.log
	grep -q '^FAIL power_window\.bf_tile .*not the whole of it' $(REPORT_FAULT_DIR)/power_window/fault.log
	grep -h '^FAIL' $(REPORT_FAULT_DIR)/power_window/fault.log

# POWER BREAKDOWN
# Each level's power by kind of cell and by unit, from the instance table that its sign-off run
# wrote, with the run's slack, cell count and area. The top's figure counts each tile at the tile
# run's power and each SRAM with the limits' own addition.
TILE_SIGNOFF_RUN ?= $(BUILD)/signoff/bf_tile
POWER_REPORT = $(PYTHON) scripts/power_report.py

power-report:
	@status=0; \
	$(POWER_REPORT) --level bf_tile --run $(TILE_SIGNOFF_RUN) --def $(TILE_FINAL_DEF) \
	  --out $(REPORT_DIR)/power_bf_tile.txt || status=1; \
	$(POWER_REPORT) --level essence_bf --run $(TOP_SIGNOFF_RUN) --def $(TOP_FINAL_DEF) \
	  --sub-level bf_tile=$(TILE_SIGNOFF_REPORT) --limits $(TOP_LIMITS) $(used_spares) \
	  --out $(REPORT_DIR)/power_essence_bf.txt || status=1; \
	exit $$status

# A tile run whose instance table ends in a cut line, and one that lacks a register.
POWER_FAULT_CASE = tests/cases/power_report

power-report-fault:
	mkdir -p $(REPORT_FAULT_DIR)
	for run in cut_line short_list; do \
	  if $(POWER_REPORT) --level bf_tile --run $(POWER_FAULT_CASE)/$$run --def $(POWER_FAULT_CASE)/bf_tile.def \
	    --out $(REPORT_FAULT_DIR)/power_$$run.txt > $(REPORT_FAULT_DIR)/power_$$run.log; then \
	    echo "power-report-fault: the report passed $$run"; exit 1; fi; \
	done
	grep -q '^FAIL power\.bf_tile\.inputs .*unparsed line' $(REPORT_FAULT_DIR)/power_cut_line.log
	grep -q '^FAIL power\.bf_tile\.total ' $(REPORT_FAULT_DIR)/power_short_list.log
	grep -h '^FAIL' $(REPORT_FAULT_DIR)/power_cut_line.log $(REPORT_FAULT_DIR)/power_short_list.log

# A top whose spare flop is used: the change's list passes, and a stale list that leaves the flop
# out and names a gate that the run lacks fails on both.
POWER_SPARE_CASE = $(POWER_FAULT_CASE)/used_spares
power_spare_case = $(POWER_REPORT) --level essence_bf --run $(POWER_SPARE_CASE) --def $(POWER_SPARE_CASE)/essence_bf.def

power-report-spare-fault:
	mkdir -p $(REPORT_FAULT_DIR)
	$(power_spare_case) --used-spares $(POWER_SPARE_CASE)/change.tsv --out $(REPORT_FAULT_DIR)/power_spares.txt \
	  > $(REPORT_FAULT_DIR)/power_spares.log
	if $(power_spare_case) --used-spares $(POWER_SPARE_CASE)/change_stale.tsv --out $(REPORT_FAULT_DIR)/power_stale.txt \
	  > $(REPORT_FAULT_DIR)/power_stale.log; then \
	  echo "power-report-spare-fault: the report passed a stale list of used spares"; exit 1; fi
	test $$(grep -cE '^FAIL power\.essence_bf\.(used_spares|spares) ' $(REPORT_FAULT_DIR)/power_stale.log) -eq 2
	grep '^FAIL' $(REPORT_FAULT_DIR)/power_stale.log

# REROUTED NETS
# The nets that a frozen check counts as rerouted, split by kind from its own start and final DEF.
# The intact case passes. It fails once its final DEF is cut inside the nets, and once the check's
# figure counts one net more than the DEFs differ by.
REROUTED_CASE = tests/cases/rerouted_nets
REROUTED_FAULT_DIR = $(REPORT_FAULT_DIR)/rerouted_nets
rerouted_case = $(PYTHON) scripts/rerouted_nets.py --run $(1) --detours $(REROUTED_CASE)/detours.rpt

rerouted-nets-fault:
	rm -rf $(REROUTED_FAULT_DIR) && mkdir -p $(REROUTED_FAULT_DIR)
	$(call rerouted_case,$(REROUTED_CASE)/run) --report $(REROUTED_FAULT_DIR)/intact.rpt > $(REROUTED_FAULT_DIR)/intact.log
	cp -r $(REROUTED_CASE)/run $(REROUTED_FAULT_DIR)/cut
	cp -r $(REROUTED_CASE)/run $(REROUTED_FAULT_DIR)/more
	sed -i '/^END NETS/,$$d' $(REROUTED_FAULT_DIR)/cut/frozen/final.def
	sed -i 's/"nets_rerouted": 6/"nets_rerouted": 7/' $(REROUTED_FAULT_DIR)/more/report.json
	! cmp -s $(REROUTED_CASE)/run/frozen/final.def $(REROUTED_FAULT_DIR)/cut/frozen/final.def
	! cmp -s $(REROUTED_CASE)/run/report.json $(REROUTED_FAULT_DIR)/more/report.json
	for run in cut more; do \
	  if $(call rerouted_case,$(REROUTED_FAULT_DIR)/$$run) --report $(REROUTED_FAULT_DIR)/$$run.rpt \
	    > $(REROUTED_FAULT_DIR)/$$run.log; then echo "rerouted-nets-fault: the split passed $$run"; exit 1; fi; \
	done
	grep -q '^FAIL rerouted\.inputs .*ends inside its NETS section' $(REROUTED_FAULT_DIR)/cut.log
	grep -q '^FAIL rerouted\.total .*nets_rerouted is 7' $(REROUTED_FAULT_DIR)/more.log
	grep -h '^FAIL' $(REROUTED_FAULT_DIR)/cut.log $(REROUTED_FAULT_DIR)/more.log

# POWER AT FULL RATE
# The block's power on the workload and on a stimulus with a valid channel on every beat, from the
# activity of the final netlists that tools/power.mk simulates. Each level is analysed at TT with
# its own netlist and the sign-off's TT parasitics, the top with each tile at the tile level's
# figure and each SRAM with the limits' addition. The workload figures must come within 5% of the
# sign-off's. The drop is scaled from the stacked drop report and the top's sign-off drop files.
# This is an estimate for integration, and it stays out of `make reports` for its ten minutes of
# simulation.
POWER_DIR = $(BUILD)/power_full_rate
POWER_STIMULI = workload full_rate
TILE_TT_SPEF ?= $(TILE_SIGNOFF_RUN)/parasitics/TT.spef
TOP_TT_SPEF ?= $(TOP_SIGNOFF_RUN)/parasitics/TT.spef
POWER_LEVEL = openroad -no_splash -no_init -threads 1 -exit scripts/power_level.tcl
POWER_FULL_RATE = $(PYTHON) scripts/power_full_rate.py --limits $(TOP_LIMITS)

# $(1) stimulus folder, as a shell word
power_tile_session = LEVEL_DEF=$(TILE_FINAL_DEF) LEVEL_SPEF=$(TILE_TT_SPEF) LEVEL_SDC=constraints/bf_tile.func.sdc \
  SAIF=$(1)/activity.saif SAIF_SCOPE=$(BENCH_TOP)/dut/u_tile_0 MACRO_LEFS= MACRO_LIBS= OUT=$(1)/bf_tile \
  $(POWER_LEVEL) > $(1)/bf_tile/session.log 2>&1
power_top_session = LEVEL_DEF=$(TOP_FINAL_DEF) LEVEL_SPEF=$(TOP_TT_SPEF) LEVEL_SDC=constraints/essence_bf.func.sdc \
  SAIF=$(1)/activity.saif SAIF_SCOPE=$(BENCH_TOP)/dut MACRO_LEFS="$(REPORT_SRAM_LEF) $(REPORT_TOP_TILE_LEF)" \
  MACRO_LIBS="$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(TILE_VIEWS)/bf_tile.tt.lib" OUT=$(1)/essence_bf \
  $(POWER_LEVEL) > $(1)/essence_bf/session.log 2>&1

.PHONY: power-full-rate power-full-rate-fault

# The four timer sessions take one thread each and run side by side.
power-full-rate: $(foreach stimulus,$(POWER_STIMULI),$(POWER_DIR)/$(stimulus)/activity.saif) $(LIB_STAMP)
	@start=$$(date +%s); \
	for stimulus in $(POWER_STIMULI); do \
	  folder=$(POWER_DIR)/$$stimulus; \
	  rm -rf $$folder/bf_tile $$folder/essence_bf && mkdir -p $$folder/bf_tile $$folder/essence_bf; \
	  ( $(call power_tile_session,$$folder) ) & \
	  ( $(call power_top_session,$$folder) ) & \
	done; \
	wait; \
	echo "power-full-rate: timer sessions $$(( $$(date +%s) - start )) s"
	$(POWER_FULL_RATE) $(foreach stimulus,$(POWER_STIMULI),--stimulus $(stimulus)=$(POWER_DIR)/$(stimulus)) \
	  --tile-signoff $(TILE_SIGNOFF_REPORT) --top-signoff $(TOP_SIGNOFF_RUN)/report.json \
	  --stack $(REPORT_DIR)/tile_supply_drop.rpt --top-ir $(TOP_SIGNOFF_RUN)/ir \
	  --source "netlists: $(TILE_FINAL_DEF), $(TOP_FINAL_DEF); parasitics: $(TILE_TT_SPEF), $(TOP_TT_SPEF)" \
	  --source "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . 2>/dev/null || echo ', tree not clean'), build $$(readlink -f $(BUILD))" \
	  --report $(REPORT_DIR)/power_full_rate.txt

# The intact case passes, and the same case fails once the tile's power report on the workload is
# cut off before its Total line.
POWER_FULL_RATE_CASE = tests/cases/power_full_rate
power_case_args = $(foreach stimulus,$(POWER_STIMULI),--stimulus $(stimulus)=$(1)/$(stimulus)) \
  --tile-signoff $(POWER_FULL_RATE_CASE)/bf_tile.json --top-signoff $(POWER_FULL_RATE_CASE)/essence_bf.json \
  --stack $(POWER_FULL_RATE_CASE)/tile_supply_drop.rpt --top-ir $(POWER_FULL_RATE_CASE)/top_ir

power-full-rate-fault:
	rm -rf $(REPORT_FAULT_DIR)/power_full_rate && mkdir -p $(REPORT_FAULT_DIR)/power_full_rate
	$(POWER_FULL_RATE) $(call power_case_args,$(POWER_FULL_RATE_CASE)) \
	  --report $(REPORT_FAULT_DIR)/power_full_rate/intact.txt > $(REPORT_FAULT_DIR)/power_full_rate/intact.log
	cp -r $(POWER_FULL_RATE_CASE)/workload $(POWER_FULL_RATE_CASE)/full_rate $(REPORT_FAULT_DIR)/power_full_rate/
	sed '/^Total/,$$d' $(POWER_FULL_RATE_CASE)/workload/bf_tile/power.rpt > $(REPORT_FAULT_DIR)/power_full_rate/workload/bf_tile/power.rpt
	if $(POWER_FULL_RATE) $(call power_case_args,$(REPORT_FAULT_DIR)/power_full_rate) \
	  --report $(REPORT_FAULT_DIR)/power_full_rate/cut.txt > $(REPORT_FAULT_DIR)/power_full_rate/cut.log; then \
	  echo "power-full-rate-fault: the report passed a power report without its Total line"; exit 1; fi
	grep -q '^FAIL power\.workload\.inputs .*bf_tile/power.rpt: 0 Total lines' $(REPORT_FAULT_DIR)/power_full_rate/cut.log
	grep -h '^FAIL' $(REPORT_FAULT_DIR)/power_full_rate/cut.log
# HOLD BUFFERS
# Each level's final layout is timed in its functional mode at FF and at SS, one corner a session,
# the top with the tile's view of that corner. Every hold buffer is traced forward to the ends of
# its chain, and an end meets hold without its buffers when its slack less the cell delays of the
# hold buffers on its worst path reaches the margin that the flow pads to. The wires between the
# buffers are taken to equal the wire that would join the chain's driver to the end.
HOLD_AUDIT_DIR = $(REPORT_DIR)/hold_audit
HOLD_PATTERN ?= hold*
HOLD_REASONS ?= flow/hold_reasons.txt
HOLD_TILE_VIEWS ?= $(TILE_VIEWS)
hold_top_lefs = $(REPORT_SRAM_LEF) $(HOLD_TILE_VIEWS)/bf_tile.lef
hold_top_libs = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(HOLD_TILE_VIEWS)/bf_tile.$(1).lib
HOLD_AUDIT = $(PYTHON) scripts/hold_audit.py --level bf_tile --level essence_bf

# $(1) level, $(2) corner, $(3) netlist, $(4) parasitics, $(5) macro LEFs, $(6) macro Liberty,
# $(7) folder, $(8) script
define hold_session
	rm -rf $(or $(strip $(7)),$(HOLD_AUDIT_DIR))/$(1).$(2) && mkdir -p $(or $(strip $(7)),$(HOLD_AUDIT_DIR))/$(1).$(2)
	-CORNER=$(2) OUT=$(or $(strip $(7)),$(HOLD_AUDIT_DIR))/$(1).$(2) HOLD_PATTERN='$(HOLD_PATTERN)' LEVEL_TOP=$(1) \
	  LEVEL_NETLIST=$(3) LEVEL_SPEF=$(4) MODE_SDC=constraints/$(1).func.sdc MACRO_LEFS="$(5)" MACRO_LIBS="$(6)" \
	  $(OPENROAD_RUN) -log $(or $(strip $(7)),$(HOLD_AUDIT_DIR))/$(1).$(2)/session.log scripts/$(or $(8),hold_audit).tcl > /dev/null
endef

hold-audit: $(LIB_STAMP)
	$(call hold_session,bf_tile,ff,$(TILE_FINAL_NETLIST),$(TILE_FINAL_SPEF))
	$(call hold_session,bf_tile,ss,$(TILE_FINAL_NETLIST),$(TILE_FINAL_SPEF))
	$(call hold_session,essence_bf,ff,$(TOP_FINAL_NETLIST),$(TOP_FINAL_SPEF),$(hold_top_lefs),$(call hold_top_libs,ff))
	$(call hold_session,essence_bf,ss,$(TOP_FINAL_NETLIST),$(TOP_FINAL_SPEF),$(hold_top_lefs),$(call hold_top_libs,ss))
	$(HOLD_AUDIT) $(foreach session,bf_tile.ff bf_tile.ss essence_bf.ff essence_bf.ss,\
	  --session $(session)=$(HOLD_AUDIT_DIR)/$(session)) --reasons $(HOLD_REASONS) \
	  --source "bf_tile: $(TILE_FINAL_NETLIST) $(TILE_FINAL_SPEF)" \
	  --source "essence_bf: $(TOP_FINAL_NETLIST) $(TOP_FINAL_SPEF), tile views $(HOLD_TILE_VIEWS)" \
	  --ends $(HOLD_AUDIT_DIR)/ends.tsv --report $(REPORT_DIR)/hold_audit.rpt

# The estimate against each level timed at FF with every chain taken out, the ends joined to the
# nets ahead of their chains.
HOLD_REMOVED_DIR = $(HOLD_AUDIT_DIR)/removed

hold-audit-removed: $(LIB_STAMP)
	$(call hold_session,bf_tile,ff,$(TILE_FINAL_NETLIST),$(TILE_FINAL_SPEF),,,$(HOLD_REMOVED_DIR),hold_audit_removed)
	$(call hold_session,essence_bf,ff,$(TOP_FINAL_NETLIST),$(TOP_FINAL_SPEF),$(hold_top_lefs),$(call hold_top_libs,ff),\
	  $(HOLD_REMOVED_DIR),hold_audit_removed)
	$(HOLD_AUDIT) $(foreach session,bf_tile.ff bf_tile.ss essence_bf.ff essence_bf.ss,\
	  --session $(session)=$(HOLD_AUDIT_DIR)/$(session)) --reasons $(HOLD_REASONS) \
	  --removed bf_tile=$(HOLD_REMOVED_DIR)/bf_tile.ff --removed essence_bf=$(HOLD_REMOVED_DIR)/essence_bf.ff \
	  --report $(REPORT_DIR)/hold_audit_removed.rpt

# A tile whose chain of two buffers sits on an end with 40 ps of slack and no reason, and a top
# whose FF session was cut short and whose SS session never ran.
HOLD_FAULT_CASE = tests/cases/hold_audit

hold-audit-fault:
	mkdir -p $(REPORT_FAULT_DIR)
	if $(HOLD_AUDIT) $(foreach session,bf_tile.ff bf_tile.ss essence_bf.ff,--session $(session)=$(HOLD_FAULT_CASE)/$(session)) \
	  --session essence_bf.ss=$(HOLD_FAULT_CASE)/no_session --reasons $(HOLD_FAULT_CASE)/reasons.txt \
	  --report $(REPORT_FAULT_DIR)/hold_audit.rpt > $(REPORT_FAULT_DIR)/hold_audit.log; then \
	  echo "hold-audit-fault: the report passed a bad input"; exit 1; fi
	test $$(grep -cE '^FAIL hold\.(bf_tile\.registers_in_u_beam\.u_cmul|essence_bf\.ff|essence_bf\.ss) ' \
	  $(REPORT_FAULT_DIR)/hold_audit.log) -eq 3
	grep '^FAIL' $(REPORT_FAULT_DIR)/hold_audit.log
