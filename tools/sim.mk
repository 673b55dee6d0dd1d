# TOP-LEVEL TESTBENCH
# Poppy alone builds the bench, so a Poppy failure fails the target.
BENCH_DIR := $(BUILD)/bench
BENCH_TOP := essence_bf_tb
BENCH_PERIOD_NS ?= 0.709
BENCH_RTL_DIR ?= rtl
BENCH_TB_DIR ?= tb
# The bench reads its vectors from tests/cases under the folder that it runs in.
BENCH_WORK_DIR ?= .
BENCH_RTL := $(sort $(wildcard $(BENCH_RTL_DIR)/*.sv))
BENCH_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv
BENCH_SOURCES := $(BENCH_TB_DIR)/essence_bf_tb_pkg.sv $(BENCH_TB_DIR)/essence_bf_tb.sv
BENCH_INCLUDES := $(BENCH_TB_DIR)/essence_bf_tb_reference.svh $(BENCH_TB_DIR)/essence_bf_tb_tests.svh
BENCH_EXE := $(BENCH_DIR)/V$(BENCH_TOP)

# One entry per run, as the sign-off configuration lists them
BENCH_RUNS := workload tracking apply_hold ring_lead ring_stall resets_core resets_axi \
              resets_both:2 resets_both:7 axi_errors saturation power_up:3
# power_up starts every flop of the design at a random value drawn from its seed
random_start = $(if $(filter power_up,$(1)),+verilator+rand+reset+2 +verilator+seed+$(2))
bench_plusargs = +test=$(word 1,$(subst :, ,$(1))) $(if $(word 2,$(subst :, ,$(1))),+seed=$(word 2,$(subst :, ,$(1)))) \
                 $(call random_start,$(word 1,$(subst :, ,$(1))),$(word 2,$(subst :, ,$(1))))

VERILATE_OPTIONS := --binary --timing -j $(THREADS) --top-module $(BENCH_TOP) -I$(BENCH_TB_DIR) \
                    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -O2

.PHONY: bench bench-one bench-build

bench-build: $(BENCH_EXE)

$(BENCH_EXE): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) $(BENCH_INCLUDES)
	@mkdir -p $(BENCH_DIR)
	poppy verilate $(VERILATE_OPTIONS) -Mdir $(BENCH_DIR) $(BENCH_SOURCES) $(BENCH_MODELS) $(BENCH_RTL) \
	  > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# Every run goes ahead; the target fails afterwards if any run did not end in BENCH PASS.
bench: $(BENCH_EXE)
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr ':' '_'); \
	  args="$$(echo $$run | awk -F: '{printf "+test=%s", $$1; if (NF > 1) printf " +seed=%s", $$2; \
	         if ($$1 == "power_up") printf " +verilator+rand+reset+2 +verilator+seed+%s", $$2}')"; \
	  start=$$(date +%s.%N); \
	  $(BENCH_EXE) $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$name.log | tail -1); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | grep -v '^\s*$$' | tail -1); \
	  printf '%-16s %6.2f s  %s\n' $$name $$(echo "$$end - $$start" | bc) "$${verdict:-NO VERDICT}"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log; then failed="$$failed $$name"; fi; \
	done; \
	grep -h '^FIGURE' $(BENCH_DIR)/workload.log || true; \
	if [ -n "$$failed" ]; then echo "bench failed:$$failed"; exit 1; fi

# The workload run alone, whose latency figure the hand-off's latency report reads.
$(BENCH_DIR)/workload.log: $(BENCH_EXE)
	-cd $(BENCH_WORK_DIR) && $(abspath $(BENCH_EXE)) +test=workload +period_ns=$(BENCH_PERIOD_NS) \
	  > $(abspath $@).part 2>&1
	mv $@.part $@

bench-one: $(BENCH_EXE)
	$(BENCH_EXE) $(call bench_plusargs,$(TEST)) +period_ns=$(BENCH_PERIOD_NS) | tee $(BENCH_DIR)/$(subst :,_,$(TEST)).log
	@grep -v '^- ' $(BENCH_DIR)/$(subst :,_,$(TEST)).log | grep -v '^\s*$$' | tail -1 | grep -qx 'BENCH PASS'

# IDLE-BEAT HOLD BENCH
# The feeder and the ring input keep their data registers through idle beats. No port shows that, so this
# bench reads the registers by their RTL names. The fault target builds it on a copy of the RTL whose feeder
# loads on every beat, and passes only if the bench then fails.
IDLE_DIR := $(BUILD)/idle_hold
IDLE_OPTIONS := --binary --timing -j $(THREADS) --top-module idle_hold_tb -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -O2

.PHONY: idle-hold idle-hold-fault

$(IDLE_DIR)/good/Vidle_hold_tb: tests/idle_hold_tb.sv $(BENCH_MODELS) $(BENCH_RTL)
	@mkdir -p $(@D)
	poppy verilate $(IDLE_OPTIONS) -Mdir $(@D) tests/idle_hold_tb.sv $(BENCH_MODELS) $(BENCH_RTL) > $(@D)/build.log 2>&1 \
	  || { tail -40 $(@D)/build.log; exit 1; }

idle-hold: $(IDLE_DIR)/good/Vidle_hold_tb
	$< +seed=1 +period_ns=$(BENCH_PERIOD_NS) > $(IDLE_DIR)/good/run.log 2>&1 || true
	@grep -v '^- ' $(IDLE_DIR)/good/run.log | grep -v '^\s*$$' | tail -2
	@grep -v '^- ' $(IDLE_DIR)/good/run.log | grep -v '^\s*$$' | tail -1 | grep -qx 'BENCH PASS'

idle-hold-fault: tests/idle_hold_tb.sv $(BENCH_MODELS) $(BENCH_RTL)
	rm -rf $(IDLE_DIR)/fault && mkdir -p $(IDLE_DIR)/fault/rtl
	cp $(BENCH_RTL) $(IDLE_DIR)/fault/rtl/
	sed -i 's/if (smp_valid) begin/if (1'"'"'b1) begin/' $(IDLE_DIR)/fault/rtl/bf_feeder.sv
	@! cmp -s rtl/bf_feeder.sv $(IDLE_DIR)/fault/rtl/bf_feeder.sv || { echo "idle-hold-fault: the feeder's enable was not found"; exit 1; }
	poppy verilate $(IDLE_OPTIONS) -Mdir $(IDLE_DIR)/fault tests/idle_hold_tb.sv $(BENCH_MODELS) $(IDLE_DIR)/fault/rtl/*.sv \
	  > $(IDLE_DIR)/fault/build.log 2>&1 || { tail -40 $(IDLE_DIR)/fault/build.log; exit 1; }
	$(IDLE_DIR)/fault/Vidle_hold_tb +seed=1 +period_ns=$(BENCH_PERIOD_NS) > $(IDLE_DIR)/fault/run.log 2>&1 || true
	@grep -v '^- ' $(IDLE_DIR)/fault/run.log | grep -v '^\s*$$' | tail -2
	@grep -qx 'BENCH FAIL' $(IDLE_DIR)/fault/run.log && echo "idle-hold-fault: the bench fails on a feeder that loads idle beats, as it must"
