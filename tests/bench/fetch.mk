# Second bench of the engine (tests/bench/attn_fetch_tb.sv): core resets in the
# settings fetch. The sign-off runs it beside the locked bench (extra_bench in
# signoff/attn_engine.toml); these targets run it alone, in Verilator
# (bench-fetch) and in the four-state simulator (bench-fetch-four-state).

FETCH_BENCH_DIR ?= build/bench/fetch
FETCH_BENCH_FILES := $(filter-out tb/attn_tb.sv,$(shell sed 1d tb/attn_tb.f)) tests/bench/attn_fetch_tb.sv
FETCH_BENCH_SOURCES := $(BENCH_SOURCES) tests/bench/attn_fetch_tb.sv

.PHONY: bench-fetch bench-fetch-four-state

$(FETCH_BENCH_DIR)/verilator/Vattn_fetch_tb: $(FETCH_BENCH_SOURCES)
	mkdir -p $(FETCH_BENCH_DIR)/verilator
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module attn_fetch_tb \
	  -Mdir $(FETCH_BENCH_DIR)/verilator -o Vattn_fetch_tb -j $(BENCH_JOBS) \
	  -Irtl -Itb $(BENCH_RTL) -v $(BENCH_CELLS) $(FETCH_BENCH_FILES) \
	  > $(FETCH_BENCH_DIR)/verilator/build.log 2>&1 || { tail -n 30 $(FETCH_BENCH_DIR)/verilator/build.log; exit 1; }

bench-fetch: $(FETCH_BENCH_DIR)/verilator/Vattn_fetch_tb
	@$< +seed=1 +period_ns=$(BENCH_PERIOD_NS) > $(FETCH_BENCH_DIR)/verilator/run.log 2>&1; status=$$?; \
	grep -E '^(ERROR|attn_fetch_tb)' $(FETCH_BENCH_DIR)/verilator/run.log; \
	$(call bench_verdict,$(FETCH_BENCH_DIR)/verilator/run.log,$$status) && echo "bench-fetch: pass" || { echo "bench-fetch: FAIL"; exit 1; }

$(FETCH_BENCH_DIR)/four-state/files.f: $(FETCH_BENCH_SOURCES)
	mkdir -p $(FETCH_BENCH_DIR)/four-state
	{ echo '-Irtl'; echo '-Itb'; echo '--timescale 1ns/1ps'; \
	  for file in $(BENCH_RTL); do echo $$file; done; \
	  echo '-v $(BENCH_CELLS)'; for file in $(FETCH_BENCH_FILES); do echo $$file; done; } > $@

bench-fetch-four-state: $(FETCH_BENCH_DIR)/four-state/files.f
	@test -n '$(call FOUR_STATE_SIM,x,x,1,x)' || { echo "bench-fetch-four-state: FOUR_STATE_SIM is not set"; exit 1; }
	@$(call FOUR_STATE_SIM,$<,attn_fetch_tb,1,$(FETCH_BENCH_DIR)/four-state/cache) \
	  +seed=1 +period_ns=$(BENCH_PERIOD_NS) > $(FETCH_BENCH_DIR)/four-state/run.log 2>&1; status=$$?; \
	grep -E '^(ERROR|attn_fetch_tb)' $(FETCH_BENCH_DIR)/four-state/run.log; \
	$(call bench_verdict,$(FETCH_BENCH_DIR)/four-state/run.log,$$status) && echo "bench-fetch-four-state: pass" || { echo "bench-fetch-four-state: FAIL"; exit 1; }
