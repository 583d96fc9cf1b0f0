# Release 1.1 change, made as a metal-only ECO of the engine. The frozen RTL and testbench are
# copied, the patches in eco/ are applied to the copy, and every later step reads the copy.

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)

.PHONY: eco-sources eco-bench eco-bench-run

$(ECO_SRC)/sources.stamp: $(wildcard rtl/*.sv rtl/*.svh tb/*.sv tb/*.svh tb/*.f tb/*.mk) $(ECO_PATCHES) FORCE
	$(call stamp,eco sources)

$(ECO_SRC)/patched: $(ECO_SRC)/sources.stamp
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests
	@cp -r rtl tb $(ECO_SRC)/
	@ln -s $(CURDIR)/tests $(ECO_SRC)/tests
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; done
	@echo "patched sources in $(ECO_SRC)"
	@touch $@

eco-sources: $(ECO_SRC)/patched $(ECO)/design.json

# every run of the patched bench on the patched RTL
eco-bench: $(ECO_SRC)/patched
	@$(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/bench.mk bench \
	  BENCH_VERILATOR_DIR=$(CURDIR)/$(ECO)/bench/verilator FLOW_HOME=$(FLOW_HOME)

eco-bench-run: $(ECO_SRC)/patched
	@$(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/bench.mk bench-run TEST=$(TEST) \
	  BENCH_VERILATOR_DIR=$(CURDIR)/$(ECO)/bench/verilator FLOW_HOME=$(FLOW_HOME)

# patched engine: synthesis of the patched RTL, the sign-off's reference for the ECO netlist
ECO_ENGINE := $(ECO)/attn_engine
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))

$(ECO_RTL): $(ECO_SRC)/patched
	@test -f $@

$(ECO_ENGINE)/synth.stamp: $(ECO_RTL) $(SLICE_VIEWS) constraints/attn_engine.sdc $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(call stamp,$(SLOW_LIBS) $(SYNTH_DONT_USE))
$(ECO_ENGINE)/synth.v: private RTL = $(ECO_RTL)
$(ECO_ENGINE)/synth.v: $(ECO_ENGINE)/synth.stamp
	$(call synthesize,attn_engine,$(SLICE)/attn_slice_ss.lib,$(SLICE)/attn_slice.lef,attn_slice)

# the base nets that the edits connect to, found by simulating the base's final netlist
$(ECO_ENGINE)/eco_nets.tcl: $(ENGINE)/final.v eco/derive.py
	@mkdir -p $(@D)
	@$(PYTHON) eco/derive.py --netlist $< --top attn_engine --liberty $(TYPICAL_LIBS) --out $@.new \
	  > $(@D)/derive.log 2>&1 || { cat $(@D)/derive.log; exit 1; }
	@mv $@.new $@

# the edits on the base's final database, and its final views
$(ECO_ENGINE)/route.odb: $(ENGINE)/final.odb $(ECO_ENGINE)/eco_nets.tcl flow/attn_engine/eco.tcl flow/common.tcl \
                         flow/attn_engine/setup.tcl $(SLICE_VIEWS)
	@echo "metal-only ECO of attn_engine"
	@mkdir -p $(@D)/reports
	@LEVEL_DIR=$(@D) BASE_DIR=$(ENGINE) BLOCK_DIR=$(SLICE) ECO_NETS=$(ECO_ENGINE)/eco_nets.tcl \
	  $(PNR) -log $(@D)/eco.log flow/attn_engine/eco.tcl > /dev/null 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	@cat $(@D)/reports/eco_edits.txt | head -16

$(ECO_ENGINE)/final.odb: $(ECO_ENGINE)/route.odb flow/final.tcl flow/common.tcl flow/attn_engine/setup.tcl \
                         constraints/attn_engine.sdc $(SLICE_VIEWS)
	@echo "final database of the ECO"
	@LEVEL=attn_engine LEVEL_DIR=$(@D) BLOCK_DIR=$(SLICE) BLOCK_LEFS=$(SLICE)/attn_slice.lef \
	  BLOCK_LIBS=$(SLICE)/attn_slice_%s.lib $(PNR) -log $(@D)/final.log flow/final.tcl > /dev/null 2>&1 \
	  || { tail -20 $(@D)/final.log; exit 1; }
$(ECO_ENGINE)/final.def $(ECO_ENGINE)/final.v $(ECO_ENGINE)/final.spef: $(ECO_ENGINE)/final.odb
	@test -s $@
$(ECO_ENGINE)/final.gds: $(ECO_ENGINE)/final.def $(SLICE)/final.gds $(SLICE)/attn_slice.lef flow/gds_merge.py
	$(GDS_MERGE) --def $< --out $@ --lefs $(TECH_LEF) $(CELL_LEFS) $(RAM_LEF) $(SLICE)/attn_slice.lef \
	  --gds $(CELL_GDS) --blocks $(SLICE)/final.gds --black-boxes $(RAM_CELL)

.PHONY: eco-engine
eco-engine: $(ECO_ENGINE)/synth.v $(ECO_ENGINE)/final.gds

# the design description of the patched sources, for the ECO's sign-off
$(ECO)/design.json: design.json eco/design_json.py $(ECO_SRC)/patched
	@$(PYTHON) eco/design_json.py design.json $(ECO_SRC) $@

# own checks on the ECO database: routed timing at the level, flat timing and skew, hold cells
# and Vt, chains and hops, floorplan, drop at 1.25 times, and the scan flush and BIST netlist
# simulations with the ECO netlist
$(ECO_ENGINE)/scan_chains.txt: $(ECO_ENGINE)/final.odb scripts/check_scan.tcl
	$(call trace_chains,attn_engine,$<)

$(ECO_ENGINE)/reports/final_timing.txt: private BLOCK_LEFS = $(SLICE)/attn_slice.lef
$(ECO_ENGINE)/reports/final_timing.txt: private BLOCK_LIBS = $(SLICE)/attn_slice_%s.lib
$(ECO_ENGINE)/reports/final_timing.txt: $(ECO_ENGINE)/final.spef flow/timing.tcl flow/registers.tcl \
                                        constraints/attn_engine.sdc $(SLICE_VIEWS)
	$(call final_timing,attn_engine,$(ECO_ENGINE))

ECO_NETLIST_SIM := $(ECO)/netlist-sim
ECO_SIM_ARGS = NETLIST_SIM_DIR=$(ECO_NETLIST_SIM) NETLIST_SIM_CHAINS=$(ECO_ENGINE)/scan_chains.txt \
  NETLIST_SIM_NETLISTS="$(SLICE)/final.v $(ECO_ENGINE)/final.v" \
  NETLIST_SIM_BENCH=$(ECO_SRC)/tb

.PHONY: eco-endpoints eco-checks eco-timing eco-flat-timing eco-cells eco-scan eco-floorplan eco-ir eco-scan-shift-sim \
        eco-bist-netlist-sim
eco-timing: $(ECO_ENGINE)/reports/final_timing.txt
$(ECO_ENGINE)/reports/flat_timing.txt: $(call flat_inputs,$(ECO_ENGINE)) scripts/flat_timing.tcl
	$(call flat_timing,$(ECO_ENGINE))
$(ECO_ENGINE)/reports/flat_skew.txt: $(call flat_inputs,$(ECO_ENGINE)) scripts/check_skew.tcl
	$(call flat_skew,$(ECO_ENGINE))
eco-flat-timing: $(ECO_ENGINE)/reports/flat_timing.txt $(ECO_ENGINE)/reports/flat_skew.txt
eco-cells: $(ECO_ENGINE)/final.odb
	@for check in hold_buffers vt; do \
	  LEVEL=attn_engine LEVEL_DIR=$(ECO_ENGINE) BLOCK_DIR=$(SLICE) DB=$< \
	  $(PNR) scripts/check_$$check.tcl 2>&1 | $(PNR_QUIET) || exit 1; done
eco-scan: $(ECO_ENGINE)/scan_chains.txt
eco-floorplan: $(ECO_ENGINE)/final.odb
	@LEVEL=attn_engine LEVEL_DIR=$(ECO_ENGINE) BLOCK_DIR=$(SLICE) DB=$< $(PNR) scripts/check_floorplan.tcl 2>&1 \
	  | $(PNR_QUIET)
eco-ir: $(ECO_ENGINE)/final.odb $(ECO_ENGINE)/final.spef
	@$(MAKE) --no-print-directory ir-engine IR_ENGINE_DIR=$(ECO_ENGINE)
eco-scan-shift-sim: $(ECO_ENGINE)/scan_chains.txt $(ECO_ENGINE)/final.v
	@$(MAKE) --no-print-directory scan-shift-sim $(ECO_SIM_ARGS)
eco-bist-netlist-sim: $(ECO_ENGINE)/final.v $(ECO_SRC)/patched
	@$(MAKE) --no-print-directory bist-netlist-sim $(ECO_SIM_ARGS)

# Each runs even after an earlier one failed, and the target fails if any did.
ECO_CHECKS := eco-timing eco-flat-timing eco-cells eco-scan eco-floorplan eco-ir eco-scan-shift-sim eco-bist-netlist-sim
eco-checks:
	@failed=""; for check in $(ECO_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "ECO checks that failed:$$failed"; exit 1; fi

# slack at the registers that the ECO feeds, on the base and on the ECO, at SS and FF
$(ECO_ENGINE)/reports/eco_endpoints.txt: $(ENGINE)/final.spef $(ECO_ENGINE)/final.spef eco/endpoints.tcl
	@mkdir -p $(@D)
	@for layout in base:$(ENGINE) eco:$(ECO_ENGINE); do for corner in ss ff; do \
	  LEVEL_DIR=$${layout#*:} BLOCK_DIR=$(SLICE) CORNER=$$corner REPORT=$(@D)/endpoints_$${layout%%:*}_$$corner.txt \
	  $(PNR_NARROW) -log $(@D)/endpoints.log eco/endpoints.tcl > /dev/null 2>&1 || { tail -5 $(@D)/endpoints.log; exit 1; }; \
	done; done
	@{ echo "base"; cat $(@D)/endpoints_base_ss.txt $(@D)/endpoints_base_ff.txt; \
	   echo "ECO"; cat $(@D)/endpoints_eco_ss.txt $(@D)/endpoints_eco_ff.txt; } > $@
	@cat $@
eco-endpoints: $(ECO_ENGINE)/reports/eco_endpoints.txt
