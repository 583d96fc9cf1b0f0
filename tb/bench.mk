# Engine testbench: every run in Verilator (bench), in the four-state simulator
# (bench-four-state), or one run (bench-run TEST=name, for example TEST=random-2).
# The four-state simulator's command line, FOUR_STATE_SIM(files, top, seed,
# cache folder), comes from the tools' make include.

BENCH_VERILATOR_DIR ?= build/bench/verilator
BENCH_FOUR_STATE_DIR ?= build/bench/four-state
BENCH_PERIOD_NS ?= 1.0
BENCH_JOBS ?= $(shell nproc)

BENCH_RTL := rtl/attn_pkg.sv $(filter-out rtl/attn_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_SOURCES := $(BENCH_RTL) $(wildcard rtl/*.svh) tb/attn_tb.f $(wildcard tb/*.sv tb/*.svh)

# The clock gate is a kit cell, so its model comes from the platform.
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

BENCH_RUNS := workload keys credits resets bist special ring golden random-1 random-2 random-3 width rows

# run name to plusargs: random-2 gives +test=random +seed=2
bench_test = $(word 1,$(subst -, ,$(1)))
bench_seed = $(or $(word 2,$(subst -, ,$(1))),1)
bench_args = +test=$(call bench_test,$(1)) +seed=$(call bench_seed,$(1)) +period_ns=$(BENCH_PERIOD_NS)

# A run passes when the simulator exits cleanly and the bench's closing line is
# BENCH PASS. The bench prints that line only after its final checks.
define bench_verdict
[ $(2) -eq 0 ] && grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1)
endef

.PHONY: bench bench-run bench-four-state

$(BENCH_VERILATOR_DIR)/Vattn_tb: $(BENCH_SOURCES)
	mkdir -p $(BENCH_VERILATOR_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module attn_tb \
	  -Mdir $(BENCH_VERILATOR_DIR) -o Vattn_tb -j $(BENCH_JOBS) \
	  -Irtl $(BENCH_RTL) -v $(BENCH_CELLS) -f tb/attn_tb.f \
	  > $(BENCH_VERILATOR_DIR)/build.log 2>&1 || { tail -n 30 $(BENCH_VERILATOR_DIR)/build.log; exit 1; }

bench: $(BENCH_VERILATOR_DIR)/Vattn_tb
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%-*}; seed=$${run#*-}; [ "$$seed" = "$$run" ] && seed=1; \
	  log=$(BENCH_VERILATOR_DIR)/$$run.log; \
	  start=$$(date +%s%N); \
	  $(BENCH_VERILATOR_DIR)/Vattn_tb +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if $(call bench_verdict,$$log,$$status); then verdict=pass; else verdict=FAIL; failed="$$failed $$run"; fi; \
	  printf '%-10s %-4s %6d ms  %s\n' $$run $$verdict $$milliseconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench: failed:$$failed"; exit 1; fi

bench-run: $(BENCH_VERILATOR_DIR)/Vattn_tb
	@test -n "$(TEST)" || { echo "bench-run: give TEST=name (one of $(BENCH_RUNS))"; exit 1; }
	@$(BENCH_VERILATOR_DIR)/Vattn_tb $(call bench_args,$(TEST)) > $(BENCH_VERILATOR_DIR)/$(TEST).log 2>&1; \
	status=$$?; \
	cat $(BENCH_VERILATOR_DIR)/$(TEST).log; \
	$(call bench_verdict,$(BENCH_VERILATOR_DIR)/$(TEST).log,$$status)

$(BENCH_FOUR_STATE_DIR)/files.f: $(BENCH_SOURCES)
	mkdir -p $(BENCH_FOUR_STATE_DIR)
	{ echo '-Irtl'; echo '--timescale 1ns/1ps'; \
	  for file in $(BENCH_RTL); do echo $$file; done; \
	  echo '-v $(BENCH_CELLS)'; cat tb/attn_tb.f; } > $@

bench-four-state: $(BENCH_FOUR_STATE_DIR)/files.f
	@test -n '$(call FOUR_STATE_SIM,x,x,1,x)' || { echo "bench-four-state: FOUR_STATE_SIM is not set"; exit 1; }
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%-*}; seed=$${run#*-}; [ "$$seed" = "$$run" ] && seed=1; \
	  log=$(BENCH_FOUR_STATE_DIR)/$$run.log; \
	  start=$$(date +%s%N); \
	  $(call FOUR_STATE_SIM,$(BENCH_FOUR_STATE_DIR)/files.f,attn_tb,$$seed,$(BENCH_FOUR_STATE_DIR)/cache) \
	    +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if $(call bench_verdict,$$log,$$status); then verdict=pass; else verdict=FAIL; failed="$$failed $$run"; fi; \
	  printf '%-10s %-4s %6d ms  %s\n' $$run $$verdict $$milliseconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-four-state: failed:$$failed"; exit 1; fi
