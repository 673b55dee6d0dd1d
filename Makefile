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

# STEPS SIDE BY SIDE
# make signoff and make ci run their steps in lanes side by side, each step a make of its own
# without the jobserver, which builds its prerequisites one at a time. make takes one job a lane,
# and a lane's steps run one after another. The first lane runs at THREADS, the count that the
# released layouts were built with, and holds every layout step; the other lanes share the other
# cores. A step also waits for the steps that build its inputs, so that no two makes build the same
# file or empty the same folder. Every step ends with exit 0 and leaves its status in a record
# folder. A step whose inputs failed to build is not started, and the run's verdict names it.
CORES ?= $(shell nproc)
STEP_DIR = $(BUILD)/steps
step_flags = $(filter-out -j% --jobserver-auth=%,$(MAKEFLAGS))
side_threads = $(shell echo $$(( ($(CORES) - $(THREADS)) / ($(1) - 1) )))

# $(1) target prefix, $(2) steps of one lane, in order
chain = $(foreach link,$(join $(addprefix $(1),$(wordlist 2,$(words $(2)),$(2))),$(addprefix :$(1),$(wordlist 2,$(words $(2)),lane $(2)))),\
  $(eval $(subst :,: ,$(link))))

.PHONY: layout-tile layout-top-place layout-top layout-eco layout-metal bench-workload
layout-tile: final-tile
layout-top-place: views-tile place-top
layout-top: final-top
layout-eco: eco-final-top
layout-metal: metal-eco-final-top
bench-workload: $(BENCH_DIR)/workload.log

# $(1) step, $(2) its threads, $(3) record folder, $(4) the builds that it reads
define run_step
	+@mkdir -p $(3); failed=""; \
	for build in $(4); do [ "$$(cat $(3)/$$build.status 2>/dev/null)" = 0 ] || failed="$$failed $$build"; done; \
	if [ -n "$$failed" ]; then echo "step $(1) not started, as these failed:$$failed"; echo "not started" > $(3)/$(1).status; exit 0; fi; \
	start=$$(date +%s); \
	MAKEFLAGS='$(step_flags)' $(MAKE) --no-print-directory $(1) THREADS=$(2); status=$$?; \
	end=$$(date +%s); echo $$status > $(3)/$(1).status; \
	printf 'step %-30s %s to %s %4d min %02d s %3d threads  %s\n' $(1) "$$(date -d @$$start +%T)" "$$(date -d @$$end +%T)" \
	  $$(( (end - start) / 60 )) $$(( (end - start) % 60 )) $(2) "$$([ $$status -eq 0 ] && echo passed || echo FAILED)"
endef

# $(1) steps, $(2) record folder, $(3) name of the run
define step_verdict
	@failed=""; passed=0; count=0; \
	for step in $(1); do \
	  status=$$(cat $(2)/$$step.status 2>/dev/null || echo "not started"); \
	  if [ "$$status" = 0 ]; then passed=$$((passed + 1)); \
	  else count=$$((count + 1)); failed="$$failed $$step$$([ "$$status" = "not started" ] && echo ' (not started)')"; fi; \
	done; \
	if [ $$count -gt 0 ]; then echo "make $(3): failed:$$failed"; fi; \
	echo "$(3): $$passed passed, $$count failed"; \
	test $$count -eq 0
endef

# SIGN-OFF OF EVERY LEVEL
# From an empty build folder to GDS at both levels, the sign-off of each level, the hand-off views
# and the project's own measurements; then the ECO on the rebuilt release and the metal-only ECO on
# the ECO's top, with the sign-off of their levels and the same measurements on their layouts. Every
# step whose inputs were built runs, and the target fails at the end naming each step that failed
# or could not start. It stays outside CI. Two jobs keep at most two sign-off runs in memory at once.
.PHONY: signoff signoff-top signoff-steps
SIGNOFF_STEPS = signoff-tile signoff-top equiv-tile equiv-top handoff-released reports scan-shift-tile scan-shift-top check-floorplan \
  power-full-rate equiv-top-fault-sim timing-correlation signoff-eco-tile signoff-eco-top eco-reports \
  signoff-metal-eco-top metal-eco-reports
SIGNOFF_BUILDS = layout-tile layout-top-place layout-top layout-eco layout-metal metal-eco-synth-top bench-workload scan-cells
SIGNOFF_JOBS = 2
SIGNOFF_THREADS = $(call side_threads,$(SIGNOFF_JOBS))
SIGNOFF_STEP_DIR = $(STEP_DIR)/signoff

signoff-top: $(TOP_DIR)/final/essence_bf.gds $(TOP_DIR)/final/essence_bf.v $(foreach corner,ss ff tt,$(TILE_DIR)/views/bf_tile.$(corner).lib)
	signoff run signoff/essence_bf.toml --out $(BUILD)/signoff/essence_bf -j $(THREADS)

# The integration notes describe the metal-only design, and its hand-off (make metal-eco-handoff)
# checks them against its views. The released hand-off is built and read back as before, but for
# the notes.
.PHONY: handoff-released
handoff-released:
	$(MAKE) --no-print-directory handoff HANDOFF_CHECKS="check-handoff-timing check-handoff-abstract"

signoff:
	rm -rf $(BUILD)/*
	-$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) -Orecurse signoff-steps
	$(call step_verdict,$(SIGNOFF_LAYOUT_LANE) $(SIGNOFF_SIDE_LANE),$(SIGNOFF_STEP_DIR),signoff)

# LANES OF THE SIGN-OFF
# The sign-off runs of the ECO's tile and of the metal-only top, with the latter's reports, follow
# the layouts at THREADS, and the other steps take the second lane in the order of SIGNOFF_STEPS.
SIGNOFF_LAYOUT_LANE = layout-tile layout-top-place layout-top layout-eco layout-metal metal-eco-synth-top signoff-eco-tile \
  signoff-metal-eco-top metal-eco-reports reports power-full-rate timing-correlation equiv-tile equiv-top equiv-top-fault-sim \
  scan-shift-tile scan-shift-top check-floorplan
SIGNOFF_SIDE_LANE = bench-workload scan-cells $(filter-out $(SIGNOFF_LAYOUT_LANE),$(SIGNOFF_STEPS))

signoff-steps: $(addprefix signoff-step-,$(SIGNOFF_LAYOUT_LANE) $(SIGNOFF_SIDE_LANE))

signoff-step-%:
	$(call run_step,$*,$(if $(filter $*,$(SIGNOFF_LAYOUT_LANE)),$(THREADS),$(SIGNOFF_THREADS)),$(SIGNOFF_STEP_DIR),\
	  $(filter $(SIGNOFF_BUILDS),$(patsubst signoff-step-%,%,$^)))

$(call chain,signoff-step-,$(SIGNOFF_LAYOUT_LANE))
$(call chain,signoff-step-,$(SIGNOFF_SIDE_LANE))

# INPUTS OF THE SIGN-OFF STEPS
# A top's sign-off reads its tile's run. The reports read both sign-off runs and the bench's workload
# run, the full-rate power the stacked drop of the reports, and each ECO's reports the sign-off runs
# of its levels.
signoff-step-scan-cells signoff-step-signoff-tile signoff-step-equiv-tile: signoff-step-layout-tile
signoff-step-signoff-top: signoff-step-layout-top signoff-step-signoff-tile
signoff-step-equiv-top signoff-step-check-floorplan: signoff-step-layout-top
signoff-step-handoff-released: signoff-step-layout-top signoff-step-bench-workload
signoff-step-scan-shift-tile: signoff-step-layout-tile signoff-step-scan-cells
signoff-step-scan-shift-top signoff-step-equiv-top-fault-sim: signoff-step-layout-top signoff-step-scan-cells
signoff-step-reports: signoff-step-signoff-tile signoff-step-signoff-top signoff-step-bench-workload
signoff-step-power-full-rate: signoff-step-reports signoff-step-scan-cells
signoff-step-timing-correlation: signoff-step-signoff-tile signoff-step-signoff-top
signoff-step-reports signoff-step-power-full-rate signoff-step-timing-correlation: signoff-step-layout-top
signoff-step-signoff-eco-tile: signoff-step-layout-eco
signoff-step-signoff-eco-top: signoff-step-layout-eco signoff-step-signoff-eco-tile
signoff-step-eco-reports: signoff-step-layout-eco signoff-step-signoff-eco-tile signoff-step-signoff-eco-top
signoff-step-signoff-metal-eco-top: signoff-step-metal-eco-synth-top signoff-step-signoff-eco-tile
signoff-step-metal-eco-reports: signoff-step-metal-eco-synth-top signoff-step-signoff-metal-eco-top signoff-step-signoff-eco-tile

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
# Three lanes: the layouts at THREADS with the short flow checks between them, then the tile's
# function sign-off, proof and early sign-offs; and two lanes of function sign-offs and checks at
# CI_THREADS each. Each lane takes about the same time (runs/ci-time.rst).
.PHONY: ci ci-steps
CI_JOBS = 3
CI_THREADS = $(call side_threads,$(CI_JOBS))
CI_STEP_DIR = $(STEP_DIR)/ci
CI_BUILDS = eco-sources metal-eco-sources layout-tile scan-cells layout-top-place layout-top layout-eco layout-metal
CI_LAYOUT_LANE = eco-sources metal-eco-sources layout-tile scan-cells check-flow-tile layout-top-place check-floorplan-fault \
  layout-top check-flow-top check-floorplan equiv-top layout-eco check-flow-eco-tile check-flow-eco-top layout-metal \
  check-flow-metal-eco-top signoff-function-tile equiv-tile signoff-early-tile signoff-early-top report-faults
CI_FIRST_LANE = signoff-function-metal-eco-top signoff-function-top
CI_SECOND_LANE = signoff-function-eco-top signoff-function-eco-tile idle-hold idle-hold-fault check-sources eco-check-sources \
  check-handoff-contents-fault power-full-rate-fault timing-correlation-fault check-flow-fault scan-chains-fault \
  scan-shift-tile scan-shift-fault scan-shift-top equiv-top-fault-sim check-handoff-abstract check-handoff-abstract-fault
CI_STEPS = $(CI_LAYOUT_LANE) $(CI_FIRST_LANE) $(CI_SECOND_LANE)

ci:
	rm -rf $(CI_STEP_DIR)
	-$(MAKE) --no-print-directory -k -j $(CI_JOBS) -Orecurse ci-steps
	$(call step_verdict,$(CI_STEPS),$(CI_STEP_DIR),ci)

ci-steps: $(addprefix ci-step-,$(CI_STEPS))

ci-step-%:
	$(call run_step,$*,$(if $(filter $*,$(CI_LAYOUT_LANE)),$(THREADS),$(CI_THREADS)),$(CI_STEP_DIR),\
	  $(filter $(CI_BUILDS),$(patsubst ci-step-%,%,$^)))

$(call chain,ci-step-,$(CI_LAYOUT_LANE))
$(call chain,ci-step-,$(CI_FIRST_LANE))
$(call chain,ci-step-,$(CI_SECOND_LANE))

# INPUTS OF THE CI STEPS
# The copies of the patched sources and the scan cells' models are built once, before the steps
# that read them. Both abstract checks build the top's views, so the fault case follows the check.
ci-step-layout-top-place: ci-step-layout-tile
ci-step-layout-top: ci-step-layout-top-place
ci-step-layout-eco: ci-step-layout-top ci-step-eco-sources
ci-step-layout-metal: ci-step-layout-eco
ci-step-scan-cells ci-step-equiv-tile ci-step-signoff-early-tile ci-step-check-flow-tile: ci-step-layout-tile
ci-step-signoff-early-top ci-step-check-floorplan-fault ci-step-report-faults: ci-step-layout-top-place
ci-step-equiv-top ci-step-check-flow-top ci-step-check-floorplan: ci-step-layout-top
ci-step-check-handoff-abstract ci-step-check-handoff-abstract-fault: ci-step-layout-top
ci-step-scan-shift-tile ci-step-scan-shift-fault: ci-step-layout-tile ci-step-scan-cells
ci-step-scan-shift-top ci-step-equiv-top-fault-sim: ci-step-layout-top ci-step-scan-cells
ci-step-scan-chains-fault: ci-step-scan-cells
ci-step-eco-check-sources ci-step-signoff-function-eco-tile ci-step-signoff-function-eco-top: ci-step-eco-sources
ci-step-signoff-function-metal-eco-top: ci-step-metal-eco-sources
ci-step-check-flow-eco-tile ci-step-check-flow-eco-top: ci-step-layout-eco
ci-step-check-flow-metal-eco-top: ci-step-layout-metal
