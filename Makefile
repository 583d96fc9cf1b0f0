# Craiova-ATTN implementation: synthesis, floorplan and placement of both levels

include tools/tools.mk
include model/model.mk
include tb/bench.mk
include tests/bench/fetch.mk
include scripts/netlist_sim.mk
include scripts/ir.mk
include ci.mk
include flow/handoff/handoff.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build
SLICE := $(BUILD)/attn_slice
ENGINE := $(BUILD)/attn_engine
$(shell test -L $(BUILD) && mkdir -p "$$(readlink $(BUILD))")

# kit: every Vt at each corner, the memory and the layout views
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := LVT RVT SLVT
corner_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call corner_libs,SS)
TYPICAL_LIBS := $(call corner_libs,TT)
FAST_LIBS := $(call corner_libs,FF)
RAM_LIB := $(LIB_DIR)/fakeram_256x128.lib
RAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
RAM_CELL := fakeram_256x128
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# DFFHQx4 has no scan twin, and scan flops come only from the swap of DFFHQN after the
# floorplan. The weakest drives are the kit's usual exclusions.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
SYNTH_DONT_USE := $(DONT_USE) SDF*

RTL_DIR ?= rtl
RTL := $(wildcard $(RTL_DIR)/attn_pkg.sv) $(sort $(filter-out %/attn_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)))

MODES := func shift capture bist
BLOCK_LEFS :=
BLOCK_LIBS :=
export PLATFORM_DIR SLOW_LIBS TYPICAL_LIBS FAST_LIBS RAM_LIB RAM_LEF TECH_LEF CELL_LEFS DONT_USE BLOCK_LEFS BLOCK_LIBS

.PHONY: all ci-flow synth-slice floorplan-slice place-slice place-slice-db cts-slice route-slice eco-slice final-slice \
        synth-engine floorplan-engine place-engine cts-engine route-engine eco-engine final-engine picture check-floorplan check-floorplan-slice \
        check-floorplan-bad check-scan check-scan-slice check-scan-bad check-cells check-cells-bad flat-timing flat-timing-bad \
        clean-slice clean-engine cell-growth worst-paths FORCE
FORCE:

all: final-slice final-engine

# A stamp holds a hash of its stage's inputs and changes only with their content, so a stage
# is redone for a new netlist or script but not for a file that was merely touched.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stage inputs changed: $@"; fi
endef

# one synthesis: level, constraints, macro libraries, macro views, black boxes
define synthesize
	@echo "synthesis of $(1)"
	@SYNTH_TOP=$(1) SYNTH_OUT=$(@D) SYNTH_SDC=constraints/$(1).sdc SYNTH_RTL="$(RTL)" \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(RAM_LIB) $(2)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(RAM_LEF) $(3)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_BLACKBOXES="$(4)" SYNTH_THREADS=$(THREADS) \
	$(SYNTH) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log
endef

# one layout step of a level
define layout_step
	@echo "$(2) of $(1)"
	@LEVEL_DIR=$(@D) BLOCK_DIR=$(SLICE) $(PNR) -log $(@D)/$(2).log flow/$(1)/$(2).tcl > /dev/null 2>&1 \
	  || { tail -20 $(@D)/$(2).log; exit 1; }
endef

# slice
SLICE_FLOW := flow/common.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/attn_slice/setup.tcl

$(SLICE)/synth.stamp: $(RTL) constraints/attn_slice.sdc $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(call stamp,$(SLOW_LIBS) $(SYNTH_DONT_USE))
$(SLICE)/synth.v: $(SLICE)/synth.stamp
	$(call synthesize,attn_slice,,,)

$(SLICE)/floorplan.stamp: $(SLICE)/synth.v $(SLICE_FLOW) flow/attn_slice/floorplan.tcl \
                          flow/attn_slice/pdn.tcl constraints/attn_slice.sdc FORCE
	$(call stamp,$(CELL_LEFS) $(SLOW_LIBS))
$(SLICE)/floorplan.odb: $(SLICE)/floorplan.stamp
	$(call layout_step,attn_slice,floorplan)

$(SLICE)/place.stamp: $(SLICE)/floorplan.odb $(SLICE_FLOW) flow/attn_slice/place.tcl flow/attn_slice/scan.tcl \
                       flow/spares.tcl constraints/attn_slice.sdc FORCE
	$(call stamp,$(DONT_USE))
$(SLICE)/place.odb: $(SLICE)/place.stamp
	$(call layout_step,attn_slice,place)

# clock tree, global and detailed routing: each stage restarts from the database before it
$(SLICE)/cts.stamp: $(SLICE)/place.odb $(SLICE_FLOW) flow/attn_slice/cts.tcl constraints/attn_slice.sdc FORCE
	$(call stamp,$(FAST_LIBS))
$(SLICE)/cts.odb: $(SLICE)/cts.stamp
	$(call layout_step,attn_slice,cts)

$(SLICE)/groute.stamp: $(SLICE)/cts.odb $(SLICE_FLOW) flow/attn_slice/groute.tcl constraints/attn_slice.sdc FORCE
	$(call stamp,$(FAST_LIBS))
$(SLICE)/groute.odb: $(SLICE)/groute.stamp
	$(call layout_step,attn_slice,groute)

$(SLICE)/route.stamp: $(SLICE)/groute.odb $(SLICE_FLOW) flow/attn_slice/route.tcl tools/pnr_hooks.tcl constraints/attn_slice.sdc FORCE
	$(call stamp,$(FAST_LIBS))
$(SLICE)/route.odb: $(SLICE)/route.stamp
	$(call layout_step,attn_slice,route)

# recovery of power and area on the routed database
$(SLICE)/eco.stamp: $(SLICE)/route.odb $(SLICE_FLOW) flow/attn_slice/eco.tcl flow/recovery.tcl constraints/attn_slice.sdc FORCE
	$(call stamp,$(SLOW_LIBS))
$(SLICE)/eco.odb: $(SLICE)/eco.stamp
	$(call layout_step,attn_slice,eco)

# views of the routed slice for the engine: the abstract and one timing model a corner, each
# corner in a session of its own
SLICE_VIEWS := $(SLICE)/attn_slice.lef $(foreach corner,ss tt ff,$(SLICE)/attn_slice_$(corner).lib)
$(SLICE)/attn_slice_%.lib: $(SLICE)/final.odb flow/attn_slice/abstract.tcl constraints/attn_slice.sdc
	@echo "$* view of attn_slice"
	@LEVEL_DIR=$(SLICE) CORNER=$* $(PNR) -log $(SLICE)/abstract_$*.log flow/attn_slice/abstract.tcl > /dev/null 2>&1 \
	  || { tail -20 $(SLICE)/abstract_$*.log; exit 1; }
$(SLICE)/attn_slice.lef: $(SLICE)/attn_slice_ss.lib

synth-slice: $(SLICE)/synth.v
floorplan-slice: $(SLICE)/floorplan.odb
place-slice-db: $(SLICE)/place.odb
place-slice: $(SLICE)/place.odb $(SLICE)/reports/place_timing.txt
	@cat $(SLICE)/reports/place_cells.txt
cts-slice: $(SLICE)/cts.odb
route-slice: $(SLICE)/route.odb
eco-slice: $(SLICE)/eco.odb
final-slice: $(SLICE)/final.gds $(SLICE)/reports/final_timing.txt $(SLICE_VIEWS) $(SLICE)/scan_chains.txt

# engine, with the routed slice as a hardened block
ENGINE_FLOW := flow/common.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/attn_engine/setup.tcl \
               flow/attn_engine/lockups.tcl

$(ENGINE)/synth.stamp: $(RTL) $(SLICE_VIEWS) constraints/attn_engine.sdc $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(call stamp,$(SLOW_LIBS) $(SYNTH_DONT_USE))
$(ENGINE)/synth.v: $(ENGINE)/synth.stamp
	$(call synthesize,attn_engine,$(SLICE)/attn_slice_ss.lib,$(SLICE)/attn_slice.lef,attn_slice)

$(ENGINE)/floorplan.stamp: $(ENGINE)/synth.v $(SLICE_VIEWS) $(ENGINE_FLOW) flow/attn_engine/floorplan.tcl \
                           flow/attn_engine/pdn.tcl constraints/attn_engine.sdc FORCE
	$(call stamp,$(CELL_LEFS) $(SLOW_LIBS))
$(ENGINE)/floorplan.odb: $(ENGINE)/floorplan.stamp
	$(call layout_step,attn_engine,floorplan)

$(SLICE)/chains.txt: $(SLICE)/place.odb
	@test -s $@

$(ENGINE)/place.stamp: $(ENGINE)/floorplan.odb $(SLICE_VIEWS) $(SLICE)/chains.txt $(ENGINE_FLOW) flow/attn_engine/place.tcl \
                       flow/attn_engine/scan.tcl flow/spares.tcl constraints/attn_engine.sdc FORCE
	$(call stamp,$(DONT_USE))
$(ENGINE)/place.odb: $(ENGINE)/place.stamp
	$(call layout_step,attn_engine,place)

$(ENGINE)/cts.stamp: $(ENGINE)/place.odb $(SLICE_VIEWS) $(ENGINE_FLOW) flow/attn_engine/cts.tcl constraints/attn_engine.sdc FORCE
	$(call stamp,$(FAST_LIBS))
$(ENGINE)/cts.odb: $(ENGINE)/cts.stamp
	$(call layout_step,attn_engine,cts)

$(ENGINE)/groute.stamp: $(ENGINE)/cts.odb $(SLICE_VIEWS) $(ENGINE_FLOW) flow/attn_engine/groute.tcl tools/pnr_hooks.tcl constraints/attn_engine.sdc FORCE
	$(call stamp,$(FAST_LIBS))
$(ENGINE)/groute.odb: $(ENGINE)/groute.stamp
	$(call layout_step,attn_engine,groute)

$(ENGINE)/route.stamp: $(ENGINE)/groute.odb $(SLICE_VIEWS) $(ENGINE_FLOW) flow/attn_engine/route.tcl tools/pnr_hooks.tcl constraints/attn_engine.sdc FORCE
	$(call stamp,$(FAST_LIBS))
$(ENGINE)/route.odb: $(ENGINE)/route.stamp
	$(call layout_step,attn_engine,route)

$(ENGINE)/eco.stamp: $(ENGINE)/route.odb $(SLICE_VIEWS) $(ENGINE_FLOW) flow/attn_engine/eco.tcl flow/recovery.tcl tools/pnr_hooks.tcl constraints/attn_engine.sdc FORCE
	$(call stamp,$(SLOW_LIBS))
$(ENGINE)/eco.odb: $(ENGINE)/eco.stamp
	$(call layout_step,attn_engine,eco)

# The engine's views of the slice: every stage after synthesis reads the routed abstract and
# the model of each corner. The variables are private, so that the slice's own final database,
# built as a prerequisite of the engine's, does not read its own views.
$(ENGINE)/timing.stamp: $(SLICE_VIEWS)
$(ENGINE)/final.odb: $(SLICE_VIEWS)
$(ENGINE)/reports/place_timing.txt $(ENGINE)/reports/final_timing.txt $(ENGINE)/final.odb: \
  private BLOCK_LEFS = $(SLICE)/attn_slice.lef
$(ENGINE)/reports/place_timing.txt $(ENGINE)/reports/final_timing.txt $(ENGINE)/final.odb: \
  private BLOCK_LIBS = $(SLICE)/attn_slice_%s.lib

synth-engine: $(ENGINE)/synth.v
floorplan-engine: $(ENGINE)/floorplan.odb
place-engine: $(ENGINE)/place.odb $(ENGINE)/reports/place_timing.txt
	@cat $(ENGINE)/reports/place_cells.txt
cts-engine: $(ENGINE)/cts.odb
route-engine: $(ENGINE)/route.odb
eco-engine: $(ENGINE)/eco.odb
final-engine: $(ENGINE)/final.gds $(ENGINE)/reports/final_timing.txt $(ENGINE)/scan_chains.txt

# final database, netlist, parasitics and GDS of a level
$(BUILD)/%/final.odb: $(BUILD)/%/eco.odb flow/final.tcl flow/common.tcl flow/%/setup.tcl constraints/%.sdc
	@echo "final database of $*"
	@LEVEL=$* LEVEL_DIR=$(@D) BLOCK_DIR=$(SLICE) $(PNR) -log $(@D)/final.log flow/final.tcl > /dev/null 2>&1 \
	  || { tail -20 $(@D)/final.log; exit 1; }
$(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.spef: $(BUILD)/%/final.odb
	@test -s $@
$(BUILD)/%/place.def: $(BUILD)/%/place.odb
	@test -s $@

$(SLICE)/final.gds: $(SLICE)/final.def flow/gds_merge.py
	$(GDS_MERGE) --def $< --out $@ --lefs $(TECH_LEF) $(CELL_LEFS) $(RAM_LEF) --gds $(CELL_GDS) \
	  --black-boxes $(RAM_CELL)
$(ENGINE)/final.gds: $(ENGINE)/final.def $(SLICE)/final.gds $(SLICE)/attn_slice.lef flow/gds_merge.py
	$(GDS_MERGE) --def $< --out $@ --lefs $(TECH_LEF) $(CELL_LEFS) $(RAM_LEF) $(SLICE)/attn_slice.lef \
	  --gds $(CELL_GDS) --blocks $(SLICE)/final.gds --black-boxes $(RAM_CELL)

# the chains as traced in the final layout, held to the scan targets: the hand-off chain order.
# Arguments: level, database.
define trace_chains
	@LEVEL=$(1) LEVEL_DIR=$(@D) BLOCK_DIR=$(SLICE) DB=$(2) CHAIN_FILE=$@.new \
	  $(PNR) scripts/check_scan.tcl 2>&1 | $(PNR_QUIET) | tail -4
	@mv $@.new $@
endef
$(BUILD)/%/scan_chains.txt: $(BUILD)/%/final.odb scripts/check_scan.tcl
	$(call trace_chains,$*,$<)

# Routed timing in every mode at the slow and fast corners, from the extracted parasitics. The
# last column is the worst setup slack between registers alone (flops, memories and slices), since
# time borrowed through the scan entry latches holds WNS at zero.
# Arguments: level, level folder.
FINAL_CORNERS := ss ff
define final_timing
	@mkdir -p $(@D)
	@rm -f $(@D)/final_*.wns
	@for corner in $(FINAL_CORNERS); do for mode in $(MODES); do \
	  LEVEL=$(1) LEVEL_DIR=$(2) BLOCK_DIR=$(SLICE) MODE=$$mode CORNER=$$corner STAGE=final \
	  SDC=constraints/$(1).sdc $(PNR_NARROW) -log $(@D)/final_$${mode}_$$corner.log flow/timing.tcl > /dev/null 2>&1 & \
	done; wait; done
	@for mode in $(MODES); do for corner in $(FINAL_CORNERS); do \
	  test -s $(@D)/final_$${mode}_$$corner.wns || { echo "timing of $(2) in $$mode at $$corner failed:"; \
	    tail -5 $(@D)/final_$${mode}_$$corner.log; exit 1; }; done; done
	@{ printf "%-8s %-6s %9s %11s %9s %12s\n" mode corner "WNS (ps)" "TNS (ps)" "hold (ps)" "reg WNS (ps)"; \
	   for mode in $(MODES); do for corner in $(FINAL_CORNERS); do cat $(@D)/final_$${mode}_$$corner.wns; done; done; } > $@
	@cat $@
endef
$(BUILD)/%/reports/final_timing.txt: $(BUILD)/%/final.spef flow/timing.tcl flow/registers.tcl constraints/%.sdc
	$(call final_timing,$*,$(BUILD)/$*)

# placed timing in every mode, with parasitics estimated from the placement
$(BUILD)/%/timing.stamp: $(BUILD)/%/place.odb constraints/%.sdc flow/timing.tcl flow/common.tcl \
                         flow/%/setup.tcl FORCE
	$(call stamp,$(MODES))

$(BUILD)/%/reports/place_timing.txt: $(BUILD)/%/timing.stamp
	@mkdir -p $(@D)
	@rm -f $(@D)/place_*.wns
	@for mode in $(MODES); do \
	  LEVEL=$* LEVEL_DIR=$(BUILD)/$* BLOCK_DIR=$(SLICE) MODE=$$mode SDC=constraints/$*.sdc \
	  $(PNR_NARROW) -log $(@D)/place_$$mode.log flow/timing.tcl > /dev/null 2>&1 & \
	done; wait
	@for mode in $(MODES); do \
	  test -s $(@D)/place_$$mode.wns || { echo "timing of $* in $$mode failed:"; tail -5 $(@D)/place_$$mode.log; exit 1; }; \
	done
	@{ printf "%-8s %9s %11s %9s\n" mode "WNS (ps)" "TNS (ps)" "hold (ps)"; \
	   for mode in $(MODES); do cat $(@D)/place_$$mode.wns; done; } > $@
	@cat $@

# picture of a level, spare groups outlined: make picture LEVEL=attn_slice STAGE=final, or the placed
# engine by default
LEVEL ?= attn_engine
STAGE ?= place
ROUTES ?= 0
RESOLUTION ?= 0.16
picture: $(BUILD)/$(LEVEL)/$(STAGE).def
	LEVEL_DIR=$(BUILD)/$(LEVEL) DEF=$< PICTURE=$(BUILD)/$(LEVEL)/reports/$(STAGE).png \
	ROUTES=$(ROUTES) RESOLUTION=$(RESOLUTION) \
	BLOCK_LEFS="$(if $(filter attn_engine,$(LEVEL)),$(SLICE)/attn_slice.lef)" \
	$(VIEWER) flow/picture.tcl > $(BUILD)/$(LEVEL)/picture.log 2>&1 || { tail -20 $(BUILD)/$(LEVEL)/picture.log; exit 1; }
	convert $(BUILD)/$(LEVEL)/reports/$(STAGE).png -draw "$$(cat $(BUILD)/$(LEVEL)/reports/$(STAGE).png.mvg)" \
	  $(BUILD)/$(LEVEL)/reports/$(STAGE).png
	@echo "wrote $(BUILD)/$(LEVEL)/reports/$(STAGE).png, spare groups outlined"

# floorplan targets of the placed levels
check-floorplan-slice: $(SLICE)/place.odb
	LEVEL=attn_slice LEVEL_DIR=$(SLICE) $(PNR) scripts/check_floorplan.tcl 2>&1 | $(PNR_QUIET)

check-floorplan: check-floorplan-slice $(ENGINE)/place.odb
	LEVEL=attn_engine LEVEL_DIR=$(ENGINE) BLOCK_DIR=$(SLICE) $(PNR) scripts/check_floorplan.tcl 2>&1 | $(PNR_QUIET)

# The check must refuse a slice with a turned memory, a pin on the wrong edge, a cell in a
# keep-out, too high a routing layer and a memory supply rail without a via.
check-floorplan-bad: $(SLICE)/place.odb
	@if LEVEL=attn_slice LEVEL_DIR=$(SLICE) CASE=tests/cases/slice_floorplan_faults.tcl \
	    $(PNR) scripts/check_floorplan.tcl > $(SLICE)/check_bad.log 2>&1; then \
	  echo "the floorplan check passed a bad floorplan"; exit 1; fi
	@grep -A12 "floorplan check failed" $(SLICE)/check_bad.log
	@for fault in "not upright" "edge, not bottom" "keep-out" "above M6" "u_value3.* VSS, "; do \
	  grep -q "$$fault" $(SLICE)/check_bad.log || { echo "the check missed: $$fault"; exit 1; }; done
	@echo "the bad floorplan was refused"

# scan chains of a placed or final level: make check-scan LEVEL=attn_slice STAGE=final
check-scan: $(BUILD)/$(LEVEL)/$(STAGE).odb
	LEVEL=$(LEVEL) LEVEL_DIR=$(BUILD)/$(LEVEL) BLOCK_DIR=$(SLICE) DB=$< \
	  $(PNR) scripts/check_scan.tcl 2>&1 | $(PNR_QUIET)

check-scan-slice: $(SLICE)/place.odb
	@$(MAKE) --no-print-directory check-scan LEVEL=attn_slice STAGE=place

# The check must refuse a slice whose chain 0 skips 500 flops and whose chain 3 has a far hop.
check-scan-bad: $(SLICE)/place.odb
	@if LEVEL=attn_slice LEVEL_DIR=$(SLICE) DB=$< CASE=tests/cases/slice_scan_faults.tcl \
	    $(PNR) scripts/check_scan.tcl > $(SLICE)/check_scan_bad.log 2>&1; then \
	  echo "the scan check passed bad chains"; exit 1; fi
	@grep -A6 "scan check failed" $(SLICE)/check_scan_bad.log
	@for fault in "over the mean" "um from"; do \
	  grep -q "$$fault" $(SLICE)/check_scan_bad.log || { echo "the check missed: $$fault"; exit 1; }; done
	@echo "the bad chains were refused"

# cells of a level at each stage by kind, against its synthesized netlist: make cell-growth LEVEL=attn_slice
GROWTH_STAGES := floorplan place cts groute route eco final
cell-growth:
	@mkdir -p $(BUILD)/$(LEVEL)/reports
	@for stage in $(GROWTH_STAGES); do \
	  STAGE=$$stage DB=$(BUILD)/$(LEVEL)/$$stage.odb NETLIST=$(BUILD)/$(LEVEL)/synth.v \
	  $(PNR) scripts/cell_growth.tcl 2>&1 | grep "^cells\|^area\|^other\|rror" \
	    || { echo "cells of $(LEVEL) at $$stage not counted" >&2; exit 1; }; done > $(BUILD)/$(LEVEL)/growth.rows
	@! grep -q rror $(BUILD)/$(LEVEL)/growth.rows || { cat $(BUILD)/$(LEVEL)/growth.rows; exit 1; }
	@{ for table in cells area; do \
	     printf "%-5s %-10s" $$table stage; \
	     printf " %8s" synth resized hold wire repair clock port scan_en lockup tie other removed total taps; echo; \
	     grep "^$$table " $(BUILD)/$(LEVEL)/growth.rows; echo; done; \
	   grep "^other" $(BUILD)/$(LEVEL)/growth.rows || true; } > $(BUILD)/$(LEVEL)/reports/cell_growth.txt
	@rm $(BUILD)/$(LEVEL)/growth.rows
	@cat $(BUILD)/$(LEVEL)/reports/cell_growth.txt

# the five worst setup paths at SS in func mode, with the units at their ends: each level and the
# engine flat
worst-paths: $(SLICE)/final.spef $(ENGINE)/final.spef
	@mkdir -p $(SLICE)/reports $(ENGINE)/reports
	@for level in attn_slice attn_engine; do \
	  if [ $$level = attn_engine ]; then lefs=$(SLICE)/attn_slice.lef; libs=$(SLICE)/attn_slice_%s.lib; else lefs=; libs=; fi; \
	  VIEW=level LEVEL=$$level LEVEL_DIR=$(BUILD)/$$level BLOCK_DIR=$(SLICE) BLOCK_LEFS="$$lefs" BLOCK_LIBS="$$libs" \
	  REPORT=$(BUILD)/$$level/reports/worst_paths.txt $(PNR) -log $(BUILD)/$$level/reports/worst_paths.log \
	    scripts/worst_paths.tcl > /dev/null 2>&1 || { tail -5 $(BUILD)/$$level/reports/worst_paths.log; exit 1; }; \
	  cat $(BUILD)/$$level/reports/worst_paths.txt; done
	@VIEW=flat ENGINE_DIR=$(ENGINE) SLICE_DIR=$(SLICE) REPORT=$(ENGINE)/reports/flat_worst_paths.txt \
	  $(PNR) -log $(ENGINE)/reports/flat_worst_paths.log scripts/worst_paths.tcl > /dev/null 2>&1 \
	  || { tail -5 $(ENGINE)/reports/flat_worst_paths.log; exit 1; }
	@cat $(ENGINE)/reports/flat_worst_paths.txt

# cell checks of a level's final database: hold buffers under 10% of cell area, SLVT at most 35%
check-cells: $(BUILD)/$(LEVEL)/final.odb
	@for check in hold_buffers vt; do \
	  LEVEL=$(LEVEL) LEVEL_DIR=$(BUILD)/$(LEVEL) BLOCK_DIR=$(SLICE) DB=$< \
	  $(PNR) scripts/check_$$check.tcl 2>&1 | $(PNR_QUIET) || exit 1; done

# Each must refuse a slice padded with hold buffers, or swapped wholesale to SLVT.
check-cells-bad: $(SLICE)/final.odb
	@for check in hold_buffers:hold_buffer_excess vt:slvt_excess; do \
	  if LEVEL=attn_slice LEVEL_DIR=$(SLICE) DB=$< CASE=tests/cases/$${check#*:}.tcl \
	      $(PNR) scripts/check_$${check%%:*}.tcl > $(SLICE)/check_$${check%%:*}_bad.log 2>&1; then \
	    echo "check_$${check%%:*} passed a bad slice"; exit 1; fi; \
	  grep "check failed" $(SLICE)/check_$${check%%:*}_bad.log; done
	@echo "the bad slices were refused"

# flat timing of the engine with both levels' netlists and parasitics, every mode, SS and FF.
# Argument of each: the engine's folder.
flat_run = ENGINE_DIR=$(1) SLICE_DIR=$(SLICE) $(PNR_NARROW)
flat_inputs = $(1)/final.spef $(1)/final.v $(SLICE)/final.spef $(SLICE)/final.v \
              constraints/attn_engine.sdc flow/common.tcl scripts/flat_design.tcl
FLAT_RUN = $(call flat_run,$(ENGINE))
FLAT_INPUTS := $(call flat_inputs,$(ENGINE))

define flat_timing
	@mkdir -p $(@D)
	@rm -f $(@D)/flat_*.wns $(@D)/flat_*.failed
	@for corner in $(FINAL_CORNERS); do for mode in $(MODES); do \
	  MODE=$$mode CORNER=$$corner $(call flat_run,$(1)) -log $(@D)/flat_$${mode}_$$corner.log scripts/flat_timing.tcl \
	    > /dev/null 2>&1 & done; wait; done
	@{ printf "%-8s %-6s %9s %11s %9s\n" mode corner "WNS (ps)" "TNS (ps)" "hold (ps)"; \
	   for mode in $(MODES); do for corner in $(FINAL_CORNERS); do \
	     cat $(@D)/flat_$${mode}_$$corner.wns 2>/dev/null || echo "$$mode $$corner did not run"; done; done; } > $@.new
	@cat $@.new
	@! grep -q "did not run" $@.new && ! ls $(@D)/flat_*.failed > /dev/null 2>&1 \
	  || { rm $@.new; echo "flat timing failed"; exit 1; }
	@mv $@.new $@
endef

define flat_skew
	@for corner in $(FINAL_CORNERS); do \
	  CORNER=$$corner $(call flat_run,$(1)) scripts/check_skew.tcl 2>&1 | $(PNR_QUIET) || exit 1; done > $@.new
	@mv $@.new $@
	@cat $@
endef

$(ENGINE)/reports/flat_timing.txt: $(FLAT_INPUTS) scripts/flat_timing.tcl
	$(call flat_timing,$(ENGINE))

$(ENGINE)/reports/flat_skew.txt: $(FLAT_INPUTS) scripts/check_skew.tcl
	$(call flat_skew,$(ENGINE))

flat-timing: $(ENGINE)/reports/flat_timing.txt $(ENGINE)/reports/flat_skew.txt

# Each must refuse the engine with a 700 ps core clock, or with one slice register clocked late.
flat-timing-bad: $(FLAT_INPUTS)
	@if MODE=func CORNER=ss CASE=tests/cases/flat_timing_fast_clock.tcl $(FLAT_RUN) scripts/flat_timing.tcl \
	    > $(ENGINE)/flat_bad.log 2>&1; then echo "flat timing passed a 700 ps clock"; exit 1; fi
	@grep "flat timing failed" $(ENGINE)/flat_bad.log
	@if CORNER=ss CASE=tests/cases/skew_late_register.tcl $(FLAT_RUN) scripts/check_skew.tcl \
	    > $(ENGINE)/skew_bad.log 2>&1; then echo "the skew check passed a late register"; exit 1; fi
	@grep "u_slice3\|skew check failed" $(ENGINE)/skew_bad.log
	@echo "the bad cases were refused"

# Sign-off of both levels from the sources: every level built to GDS, the sign-off command's
# whole run on the slice and then the engine, and the project's own checks of the targets that
# the command does not measure. Each step runs even after an earlier one failed, and the target
# fails if any did.
SIGNOFF_OWN := check-floorplan check-scan-final-slice check-scan-final-engine check-cells-slice \
               check-cells-engine flat-timing ir-slice ir-engine scan-shift-sim bist-netlist-sim
.PHONY: signoff signoff-slice signoff-engine check-scan-final-slice check-scan-final-engine \
        check-cells-slice check-cells-engine
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=
signoff-slice: final-slice
	signoff run signoff/attn_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# The committed feed points must be those of the grid just built.
signoff-engine: final-engine
	@mkdir -p $(ENGINE)/bumps
	@$(MAKE) --no-print-directory bump-sources BUMP_SOURCES=$(ENGINE)/bumps/attn_engine.bumps.toml
	@cmp -s $(ENGINE)/bumps/attn_engine.bumps.toml $(BUMP_SOURCES) \
	  || { echo "$(BUMP_SOURCES) differs from the built grid's bumps: run make bump-sources"; exit 1; }
	signoff run signoff/attn_engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
check-scan-final-slice: $(SLICE)/scan_chains.txt
check-scan-final-engine: $(ENGINE)/scan_chains.txt
check-cells-slice:
	$(MAKE) check-cells LEVEL=attn_slice
check-cells-engine:
	$(MAKE) check-cells LEVEL=attn_engine
signoff: final-slice final-engine
	@failed=""; \
	for step in signoff-slice signoff-engine $(SIGNOFF_OWN); do $(MAKE) $$step || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "sign-off steps that failed:$$failed"; exit 1; fi

# continuous integration: the slice through global placement, every mode constrained
ci-flow: $(SLICE)/place.odb $(SLICE)/reports/place_timing.txt check-floorplan-slice check-scan-slice

clean-slice:
	rm -rf $(SLICE)
clean-engine:
	rm -rf $(ENGINE)

# README picture: the routed engine, slices and memories coloured, the top's wires shown
doc/images/engine_routed.png: $(ENGINE)/final.def
	$(MAKE) picture LEVEL=attn_engine STAGE=final ROUTES=top RESOLUTION=0.4
	convert $(ENGINE)/reports/final.png -resize 900x $@

# the routed slice, signal wires shown
doc/images/slice_routed.png: $(SLICE)/final.def
	$(MAKE) picture LEVEL=attn_slice STAGE=final ROUTES=1 RESOLUTION=0.08
	convert $(SLICE)/reports/final.png -resize 600x -colors 64 $@
