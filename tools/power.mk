# POWER ACTIVITY RUNS
# Poppy runs the bench's workload test twice for each stimulus: on the RTL, where the bench must
# pass and tests/power_window.sv reports the span of valid sample beats, and on the final netlists
# of both levels, which write the activity of the block's scope as SAIF. Cells come from the scan
# shift's Liberty models, and registers start at 0 as in the bench's Verilator runs.
# The bench reads its vectors from tests/cases under its working folder, so the full-rate run works
# in a folder of its own whose tests/cases holds the generated files.

POWER_SIM = poppy sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps -I$(abspath $(BENCH_TB_DIR)) \
  --top $(BENCH_TOP)
POWER_BENCH = $(abspath $(BENCH_SOURCES) $(BENCH_MODELS)) $(CURDIR)/tests/power_window.sv
POWER_RTL = $(POWER_BENCH) $(abspath $(BENCH_RTL))
POWER_NETLISTS = $(POWER_BENCH) $(abspath $(TOP_FINAL_NETLIST) $(TILE_FINAL_NETLIST) $(SCAN_CELLS))
POWER_ARGS = +test=workload +period_ns=$(BENCH_PERIOD_NS)

# STREAM OF THE WORKLOAD
# The bench's workload run on the RTL with tests/stream_probe.sv bound into the block, which prints
# the valid flags at every clock edge. The sign-off's power window is derived from it
# (STREAM_RUN, set in scripts/reports.mk).
$(STREAM_RUN): $(BENCH_SOURCES) $(BENCH_INCLUDES) $(BENCH_MODELS) $(BENCH_RTL) tests/stream_probe.sv \
    $(BENCH_WORK_DIR)/tests/cases/workload_in.hex
	@mkdir -p $(@D)
	-cd $(BENCH_WORK_DIR) && $(POWER_SIM) $(abspath $(BENCH_SOURCES) $(BENCH_MODELS)) $(CURDIR)/tests/stream_probe.sv \
	  $(abspath $(BENCH_RTL)) $(POWER_ARGS) > $(abspath $@).part 2>&1
	mv $@.part $@

power_folder = $(if $(filter workload,$(1)),$(abspath $(BENCH_WORK_DIR)),$(abspath $(POWER_DIR)/$(1)))

# Netlists are checked by hand instead of being prerequisites, so that a missing level fails here
# and never starts its flow. The workload counts over the sign-off's own window, its stream of
# channels. The full-rate run counts from the tenth edge after the first valid beat to the last one.
POWER_STREAM_PS := $(shell python3 -c "import tomllib; w = tomllib.load(open('$(TOP_CONFIG)', 'rb'))['power']; \
  print(round(w['from_ns'] * 1000), round(w['to_ns'] * 1000))" 2>/dev/null)
power_window = $(if $(filter full_rate,$(1)),--activity-from $$start +power_window_end_ps=$$end,\
  --activity-from $(word 1,$(POWER_STREAM_PS)) +power_window_end_ps=$(word 2,$(POWER_STREAM_PS)))

.PHONY: power-activity

power-activity: $(foreach stimulus,$(POWER_STIMULI),$(POWER_DIR)/$(stimulus)/activity.saif)

MODEL_DIR ?= model

$(POWER_DIR)/full_rate/tests/cases/workload_in.hex: $(MODEL_DIR)/gen_full_rate.py $(MODEL_DIR)/gen_vectors.py \
    $(MODEL_DIR)/essence_bf_model.py
	$(PYTHON) $(MODEL_DIR)/gen_full_rate.py --out $(@D) > /dev/null

$(POWER_DIR)/workload/rtl.log: $(BENCH_WORK_DIR)/tests/cases/workload_in.hex
$(POWER_DIR)/full_rate/rtl.log: $(POWER_DIR)/full_rate/tests/cases/workload_in.hex

$(POWER_DIR)/%/rtl.log: $(BENCH_SOURCES) $(BENCH_INCLUDES) $(BENCH_MODELS) $(BENCH_RTL) tests/power_window.sv
	@mkdir -p $(@D)
	-cd $(call power_folder,$*) && $(POWER_SIM) $(POWER_RTL) $(POWER_ARGS) > $(abspath $@).part 2>&1
	mv $@.part $@

# A SAIF name escapes every character that an identifier may not hold, where the timer takes only
# escaped brackets, so the other escapes are dropped before the timer reads it.
$(POWER_DIR)/%/activity.saif: $(POWER_DIR)/%/rtl.log $(SCAN_CELLS)
	@for netlist in $(TOP_FINAL_NETLIST) $(TILE_FINAL_NETLIST); do \
	  if [ ! -f $$netlist ]; then echo "power activity $*: netlist $$netlist is missing"; exit 1; fi; \
	done
	@if [ -z "$(POWER_STREAM_PS)" ]; then echo "power activity $*: no [power] window in $(TOP_CONFIG)"; exit 1; fi
	@span=$$(sed -n 's/^POWER WINDOW .* start_ps \([0-9]*\) end_ps \([0-9]*\)$$/\1 \2/p' $<); \
	  if [ -z "$$span" ]; then echo "power activity $*: no valid span in $<"; exit 1; fi
	start=$$(sed -n 's/^POWER WINDOW .* start_ps \([0-9]*\) end_ps.*/\1/p' $<); \
	end=$$(sed -n 's/^POWER WINDOW .* end_ps \([0-9]*\)$$/\1/p' $<); \
	cd $(call power_folder,$*) && $(POWER_SIM) -nospecify --x-initial 0 $(POWER_NETLISTS) \
	  --activity $(abspath $(@D))/netlist.saif --activity-scope $(BENCH_TOP).dut $(call power_window,$*) \
	  $(POWER_ARGS) > $(abspath $(@D))/netlist.log 2>&1 || true
	sed 's/\\\([^][]\)/\1/g' $(@D)/netlist.saif > $@.part
	rm $(@D)/netlist.saif
	mv $@.part $@
