# Static IR drop of the slice and the engine at 1.25 times the worse of the forward workload
# and BIST: make ir-slice, then make ir-engine. The databases can be given, for example
# make ir-slice IR_DB=other/slice.odb IR_SPEF=other/slice.spef.

IR_SIM_DIR ?= build/ir
BUMP_SOURCES := signoff/attn_engine.bumps.toml
IR_SOURCES := $(BENCH_RTL) $(wildcard rtl/*.svh) tb/attn_tb.f $(wildcard tb/*.sv tb/*.svh) scripts/ir/ir_bench.sv

# activity windows: 4,096 cycles of the first forward pass from its 1,024th cycle, and 2,048
# cycles of the first BIST run from its 200th
IR_WINDOW_workload := +test=workload +seed=1 +window_skip=1024 +window_cycles=4096
IR_WINDOW_bist := +test=bist +seed=1 +window_skip=200 +window_cycles=2048

$(IR_SIM_DIR)/files.f: $(IR_SOURCES)
	@mkdir -p $(@D)
	@{ echo '-Irtl'; echo '--timescale 1ns/1ps'; \
	  for file in $(BENCH_RTL); do echo $$file; done; \
	  echo '-v $(BENCH_CELLS)'; cat tb/attn_tb.f; echo scripts/ir/ir_bench.sv; } > $@

# A first run finds where the window opens, and a second records the activity from there on.
$(IR_SIM_DIR)/%.saif: $(IR_SIM_DIR)/files.f
	@test -n '$(call FOUR_STATE_ACTIVITY,x,x,1,x,x,x,0)' || { echo "FOUR_STATE_ACTIVITY is not set"; exit 1; }
	@echo "activity of the $* load"
	@$(call FOUR_STATE_SIM,$<,ir_bench,1,$(IR_SIM_DIR)/cache) $(IR_WINDOW_$*) > $(IR_SIM_DIR)/$*_find.log 2>&1 \
	  || { tail -20 $(IR_SIM_DIR)/$*_find.log; exit 1; }
	@start=$$(sed -n 's/^ir_bench: window opens at \([0-9]*\) ps$$/\1/p' $(IR_SIM_DIR)/$*_find.log); \
	test -n "$$start" || { echo "no window in the $* run"; tail -20 $(IR_SIM_DIR)/$*_find.log; exit 1; }; \
	$(call FOUR_STATE_ACTIVITY,$<,ir_bench,1,$(IR_SIM_DIR)/cache,$@.new,ir_bench.bench.dut,$$start) \
	  $(IR_WINDOW_$*) > $(IR_SIM_DIR)/$*.log 2>&1 || { tail -20 $(IR_SIM_DIR)/$*.log; exit 1; }
	@grep "ir_bench: window" $(IR_SIM_DIR)/$*.log
	@mv $@.new $@

IR_ACTIVITY := $(IR_SIM_DIR)/workload.saif $(IR_SIM_DIR)/bist.saif
IR_SCRIPTS := scripts/ir_check.tcl flow/common.tcl
IR_RUN = IR_WORKLOAD=$(IR_SIM_DIR)/workload.saif IR_BIST=$(IR_SIM_DIR)/bist.saif $(PNR)

.PHONY: ir-slice ir-engine ir-engine-signoff-load ir-bad

# slice: the routed slice, fed at its M6 pins; writes each slice's power for the engine
ir-slice: IR_DB ?= $(SLICE)/final.odb
ir-slice: IR_SPEF ?= $(SLICE)/final.spef
ir-slice: $(IR_ACTIVITY) $(IR_SCRIPTS)
	@mkdir -p $(SLICE)/reports
	@LEVEL=attn_slice LEVEL_DIR=$(SLICE) IR_REPORTS=$(SLICE)/reports IR_DB=$(IR_DB) IR_SPEF=$(IR_SPEF) \
	  $(IR_RUN) -log $(SLICE)/reports/ir.log scripts/ir_check.tcl 2>&1 | $(PNR_QUIET) | grep -v "^\[INFO"

# engine: the routed top with the slices as blocks, fed from the bumps; needs the slice's run. IR_ENGINE_DIR
# names another routed engine.
ir-engine: IR_ENGINE_DIR ?= $(ENGINE)
ir-engine: IR_DB ?= $(IR_ENGINE_DIR)/final.odb
ir-engine: IR_SPEF ?= $(IR_ENGINE_DIR)/final.spef
ir-engine: IR_SLICE_LEF ?= $(SLICE)/attn_slice.lef
ir-engine: IR_SLICE_LIB ?= $(SLICE)/attn_slice_%s.lib
ir-engine: IR_SLICE_POWER ?= $(SLICE)/reports/ir_slice_power.txt
ir-engine: $(IR_ACTIVITY) $(IR_SCRIPTS)
	@mkdir -p $(IR_ENGINE_DIR)/reports
	@LEVEL=attn_engine LEVEL_DIR=$(IR_ENGINE_DIR) BLOCK_DIR=$(SLICE) IR_REPORTS=$(IR_ENGINE_DIR)/reports IR_DB=$(IR_DB) \
	  IR_SPEF=$(IR_SPEF) IR_SLICE_LEF=$(IR_SLICE_LEF) IR_SLICE_LIB=$(IR_SLICE_LIB) IR_SLICE_POWER=$(IR_SLICE_POWER) \
	  IR_BUMPS=$(BUMP_SOURCES) $(IR_RUN) -log $(IR_ENGINE_DIR)/reports/ir.log scripts/ir_check.tcl 2>&1 \
	  | $(PNR_QUIET) | grep -v "^\[INFO"

# The engine at the sign-off's own load: every instance at the power of the sign-off's power
# report and each slice at the slice run's power, to compare the two analyses
IR_SIGNOFF_DIR ?= build/signoff
IR_SIGNOFF_POWER ?= $(IR_SIGNOFF_DIR)/attn_engine/power/instances.tsv
IR_SIGNOFF_SLICE_MW ?=
ir-engine-signoff-load: IR_DB ?= $(ENGINE)/final.odb
ir-engine-signoff-load: $(IR_SCRIPTS)
	@mkdir -p $(ENGINE)/reports/ir_signoff_load
	@slice_mw=$(IR_SIGNOFF_SLICE_MW); test -n "$$slice_mw" \
	  || slice_mw=$$(python3 -c "import json; print(json.load(open('$(IR_SIGNOFF_DIR)/attn_slice/report.json'))['figures']['power_mw'])") \
	  || { echo "no slice power in $(IR_SIGNOFF_DIR)/attn_slice/report.json"; exit 1; }; \
	LEVEL=attn_engine LEVEL_DIR=$(ENGINE) BLOCK_DIR=$(SLICE) IR_REPORTS=$(ENGINE)/reports/ir_signoff_load \
	  IR_DB=$(IR_DB) IR_SLICE_LEF=$(SLICE)/attn_slice.lef IR_SLICE_LIB=$(SLICE)/attn_slice_%s.lib \
	  IR_SIGNOFF_POWER=$(IR_SIGNOFF_POWER) IR_SIGNOFF_SLICE_MW=$$slice_mw IR_BUMPS=$(BUMP_SOURCES) \
	  $(PNR) -log $(ENGINE)/reports/ir_signoff_load/ir.log scripts/ir_check.tcl 2>&1 | $(PNR_QUIET) | grep -v "^\[INFO"

# The check must refuse the slice at ten times its load, by its own limit.
ir-bad: IR_DB ?= $(SLICE)/final.odb
ir-bad: IR_SPEF ?= $(SLICE)/final.spef
ir-bad: $(IR_ACTIVITY) $(IR_SCRIPTS) tests/cases/ir_tenfold_load.tcl
	@mkdir -p $(SLICE)/reports/ir_bad
	@if LEVEL=attn_slice LEVEL_DIR=$(SLICE) IR_REPORTS=$(SLICE)/reports/ir_bad IR_DB=$(IR_DB) IR_SPEF=$(IR_SPEF) \
	    CASE=tests/cases/ir_tenfold_load.tcl $(IR_RUN) scripts/ir_check.tcl > $(SLICE)/reports/ir_bad/ir.log 2>&1; then \
	  echo "the IR check passed a slice at ten times its load"; exit 1; fi
	@grep "worst drop\|IR check failed" $(SLICE)/reports/ir_bad/ir.log
	@grep -q "IR check failed: attn_slice: .* drops" $(SLICE)/reports/ir_bad/ir.log \
	  || { echo "the IR check failed, but not by its limit"; exit 1; }
	@echo "the slice at ten times its load was refused"

# The sign-off's feed points at the bumps, written from the routed engine into a file that the
# engine's sign-off configuration includes and the engine's own check reads
.PHONY: bump-sources
bump-sources: scripts/bump_sources.tcl
	@test -f $(ENGINE)/final.odb || { echo "no routed engine in $(ENGINE)"; exit 1; }
	@LEVEL_DIR=$(ENGINE) BLOCK_DIR=$(SLICE) BUMP_DB=$(ENGINE)/final.odb BUMP_OUTPUT=$(BUMP_SOURCES) \
	  $(PNR) -log $(ENGINE)/bump_sources.log scripts/bump_sources.tcl 2>&1 | $(PNR_QUIET) | grep -v "^\[INFO"
