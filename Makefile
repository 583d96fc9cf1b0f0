# Craiova-ATTN implementation: synthesis, floorplan and placement of both levels

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build
SLICE := $(BUILD)/attn_slice
ENGINE := $(BUILD)/attn_engine
$(shell test -L $(BUILD) && mkdir -p "$$(readlink $(BUILD))")

# kit: the slow corner of every Vt, the memory and the layout views
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := LVT RVT SLVT
SLOW_LIBS := $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
RAM_LIB := $(LIB_DIR)/fakeram_256x128.lib
RAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# DFFHQx4 has no scan twin, and scan flops come only from the swap of DFFHQN after the
# floorplan. The weakest drives are the kit's usual exclusions.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
SYNTH_DONT_USE := $(DONT_USE) SDF*

RTL_DIR ?= rtl
RTL := $(wildcard $(RTL_DIR)/attn_pkg.sv) $(sort $(filter-out %/attn_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)))

MODES := func shift capture bist
BLOCK_LEFS :=
BLOCK_LIBS :=
export PLATFORM_DIR SLOW_LIBS RAM_LIB RAM_LEF TECH_LEF CELL_LEFS DONT_USE BLOCK_LEFS BLOCK_LIBS

.PHONY: all ci-flow synth-slice floorplan-slice place-slice place-slice-db abstract-slice \
        synth-engine floorplan-engine place-engine picture check-floorplan check-floorplan-slice \
        check-floorplan-bad clean-slice clean-engine FORCE
FORCE:

all: place-slice place-engine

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
SLICE_FLOW := flow/common.tcl flow/scan_swap.tcl flow/attn_slice/setup.tcl

$(SLICE)/synth.stamp: $(RTL) constraints/attn_slice.sdc $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(call stamp,$(SLOW_LIBS) $(SYNTH_DONT_USE))
$(SLICE)/synth.v: $(SLICE)/synth.stamp
	$(call synthesize,attn_slice,,,)

$(SLICE)/floorplan.stamp: $(SLICE)/synth.v $(SLICE_FLOW) flow/attn_slice/floorplan.tcl \
                          flow/attn_slice/pdn.tcl constraints/attn_slice.sdc FORCE
	$(call stamp,$(CELL_LEFS) $(SLOW_LIBS))
$(SLICE)/floorplan.odb: $(SLICE)/floorplan.stamp
	$(call layout_step,attn_slice,floorplan)

$(SLICE)/place.stamp: $(SLICE)/floorplan.odb $(SLICE_FLOW) flow/attn_slice/place.tcl FORCE
	$(call stamp,$(DONT_USE))
$(SLICE)/place.odb: $(SLICE)/place.stamp
	$(call layout_step,attn_slice,place)

# early views of the placed slice for the engine
$(SLICE)/attn_slice.lib: $(SLICE)/timing.stamp flow/attn_slice/abstract.tcl
	$(call layout_step,attn_slice,abstract)
$(SLICE)/attn_slice.lef: $(SLICE)/attn_slice.lib

synth-slice: $(SLICE)/synth.v
floorplan-slice: $(SLICE)/floorplan.odb
place-slice-db: $(SLICE)/place.odb
abstract-slice: $(SLICE)/attn_slice.lib
place-slice: $(SLICE)/place.odb $(SLICE)/reports/place_timing.txt $(SLICE)/attn_slice.lib
	@cat $(SLICE)/reports/place_cells.txt

# engine, with the slice as a hardened block
SLICE_VIEWS := $(SLICE)/attn_slice.lef $(SLICE)/attn_slice.lib
ENGINE_FLOW := flow/common.tcl flow/scan_swap.tcl flow/attn_engine/setup.tcl

$(ENGINE)/synth.stamp: $(RTL) $(SLICE_VIEWS) constraints/attn_engine.sdc $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(call stamp,$(SLOW_LIBS) $(SYNTH_DONT_USE))
$(ENGINE)/synth.v: $(ENGINE)/synth.stamp
	$(call synthesize,attn_engine,$(SLICE)/attn_slice.lib,$(SLICE)/attn_slice.lef,attn_slice)

$(ENGINE)/floorplan.stamp: $(ENGINE)/synth.v $(SLICE_VIEWS) $(ENGINE_FLOW) flow/attn_engine/floorplan.tcl \
                           flow/attn_engine/pdn.tcl constraints/attn_engine.sdc FORCE
	$(call stamp,$(CELL_LEFS) $(SLOW_LIBS))
$(ENGINE)/floorplan.odb: $(ENGINE)/floorplan.stamp
	$(call layout_step,attn_engine,floorplan)

$(ENGINE)/place.stamp: $(ENGINE)/floorplan.odb $(ENGINE_FLOW) flow/attn_engine/place.tcl FORCE
	$(call stamp,$(DONT_USE))
$(ENGINE)/place.odb: $(ENGINE)/place.stamp
	$(call layout_step,attn_engine,place)

$(ENGINE)/timing.stamp: $(SLICE_VIEWS)
$(ENGINE)/reports/place_timing.txt: BLOCK_LEFS = $(SLICE)/attn_slice.lef
$(ENGINE)/reports/place_timing.txt: BLOCK_LIBS = $(SLICE)/attn_slice.lib

synth-engine: $(ENGINE)/synth.v
floorplan-engine: $(ENGINE)/floorplan.odb
place-engine: $(ENGINE)/place.odb $(ENGINE)/reports/place_timing.txt
	@cat $(ENGINE)/reports/place_cells.txt

# placed timing in every mode, with parasitics estimated from the placement
$(BUILD)/%/timing.stamp: $(BUILD)/%/place.odb constraints/%.sdc flow/timing.tcl flow/common.tcl \
                         flow/%/setup.tcl FORCE
	$(call stamp,$(MODES))

$(BUILD)/%/reports/place_timing.txt: $(BUILD)/%/timing.stamp
	@mkdir -p $(@D)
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

# picture of a placed level: make picture LEVEL=attn_slice, or the engine by default
LEVEL ?= attn_engine
picture: $(BUILD)/$(LEVEL)/place.odb
	LEVEL_DIR=$(BUILD)/$(LEVEL) PICTURE=$(BUILD)/$(LEVEL)/reports/placement.png \
	BLOCK_LEFS="$(if $(filter attn_engine,$(LEVEL)),$(SLICE)/attn_slice.lef)" \
	$(VIEWER) flow/picture.tcl > $(BUILD)/$(LEVEL)/picture.log 2>&1 || { tail -20 $(BUILD)/$(LEVEL)/picture.log; exit 1; }
	@echo "wrote $(BUILD)/$(LEVEL)/reports/placement.png"

# floorplan targets of the placed levels
check-floorplan-slice: $(SLICE)/place.odb
	LEVEL=attn_slice LEVEL_DIR=$(SLICE) $(PNR) scripts/check_floorplan.tcl 2>&1 | $(PNR_QUIET)

check-floorplan: check-floorplan-slice $(ENGINE)/place.odb
	LEVEL=attn_engine LEVEL_DIR=$(ENGINE) BLOCK_DIR=$(SLICE) $(PNR) scripts/check_floorplan.tcl 2>&1 | $(PNR_QUIET)

# The check must refuse a slice with a turned memory, a pin on the wrong edge, a cell in a
# keep-out and too high a routing layer.
check-floorplan-bad: $(SLICE)/place.odb
	@if LEVEL=attn_slice LEVEL_DIR=$(SLICE) CASE=tests/cases/slice_floorplan_faults.tcl \
	    $(PNR) scripts/check_floorplan.tcl > $(SLICE)/check_bad.log 2>&1; then \
	  echo "the floorplan check passed a bad floorplan"; exit 1; fi
	@grep -A12 "floorplan check failed" $(SLICE)/check_bad.log
	@for fault in "not upright" "edge, not bottom" "keep-out" "above M6"; do \
	  grep -q "$$fault" $(SLICE)/check_bad.log || { echo "the check missed: $$fault"; exit 1; }; done
	@echo "the bad floorplan was refused"

# continuous integration: the slice through global placement, every mode constrained
ci-flow: $(SLICE)/place.odb $(SLICE)/reports/place_timing.txt check-floorplan-slice

clean-slice:
	rm -rf $(SLICE)
clean-engine:
	rm -rf $(ENGINE)
