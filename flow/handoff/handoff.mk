# Hand-off views of both levels for the chip, from the final databases

HANDOFF_FROM ?= build
HANDOFF ?= build/handoff
HANDOFF_STAGES := $(HANDOFF)/stages
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift capture bist
HANDOFF_LEVELS := attn_slice attn_engine
HANDOFF_ENGINE ?= $(HANDOFF_FROM)/attn_engine
FROM_SLICE := $(HANDOFF_FROM)/attn_slice
FROM_ENGINE := $(HANDOFF_ENGINE)
handoff_dir = $(if $(filter attn_engine,$(1)),$(HANDOFF_ENGINE),$(HANDOFF_FROM)/$(1))

.PHONY: handoff check-views check-views-bad

# The engine is read with the slice as a block of its own views.
handoff_block_lefs = $(if $(filter attn_engine,$(1)),$(FROM_SLICE)/attn_slice.lef)
handoff_block_libs = $(if $(filter attn_engine,$(1)),$(FROM_SLICE)/attn_slice_%s.lib)
handoff_block_views = $(if $(filter attn_engine,$(1)),$(FROM_SLICE)/attn_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(FROM_SLICE)/attn_slice_$(corner).lib))

corner_upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

handoff_views = $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).v $(1).lef scan_chains.txt test_setup.txt \
  README.txt $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc))

# one layout session of the hand-off: level, script, log name, further variables
define handoff_session
	@echo "$(3) of $(1)"
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_STAGES)/$(1)
	@LEVEL=$(1) LEVEL_DIR=$(call handoff_dir,$(1)) BLOCK_DIR=$(FROM_SLICE) VIEWS_DIR=$(HANDOFF)/$(1) \
	  BLOCK_LEFS="$(call handoff_block_lefs,$(1))" BLOCK_LIBS="$(call handoff_block_libs,$(1))" $(4) \
	  $(PNR) -log $(HANDOFF_STAGES)/$(1)/$(3).log flow/handoff/$(2).tcl > /dev/null 2>&1 \
	  || { tail -20 $(HANDOFF_STAGES)/$(1)/$(3).log; exit 1; }
endef

define handoff_level
$(HANDOFF_STAGES)/$(1)/copies.stamp: $(call handoff_dir,$(1))/final.gds $(call handoff_dir,$(1))/final.v \
                                     $(call handoff_dir,$(1))/scan_chains.txt flow/handoff/README.txt FORCE
	$$(call stamp,)
$(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/scan_chains.txt \
$(HANDOFF)/$(1)/README.txt &: $(HANDOFF_STAGES)/$(1)/copies.stamp
	@mkdir -p $(HANDOFF)/$(1)
	cp $(call handoff_dir,$(1))/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(call handoff_dir,$(1))/final.v $(HANDOFF)/$(1)/$(1).v
	cp $(call handoff_dir,$(1))/scan_chains.txt $(HANDOFF)/$(1)/scan_chains.txt
	sed "s/LEVEL/$(1)/g" flow/handoff/README.txt > $(HANDOFF)/$(1)/README.txt

# abstract
$(HANDOFF_STAGES)/$(1)/abstract.stamp: $(call handoff_dir,$(1))/final.odb $(call handoff_block_views,$(1)) \
                                       flow/handoff/abstract.tcl flow/common.tcl flow/$(1)/setup.tcl FORCE
	$$(call stamp,$$(CELL_LEFS))
$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF_STAGES)/$(1)/abstract.stamp
	$$(call handoff_session,$(1),abstract,abstract)

# timing model and parasitics of each corner, each in a session of its own
$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_STAGES)/$(1)/model_$(corner).stamp: $(call handoff_dir,$(1))/final.odb $(call handoff_block_views,$(1)) \
    flow/handoff/model.tcl flow/common.tcl flow/$(1)/setup.tcl constraints/$(1).sdc FORCE
	$$(call stamp,$$(call corner_libs,$(call corner_upper,$(corner))))
$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef &: $(HANDOFF_STAGES)/$(1)/model_$(corner).stamp
	$$(call handoff_session,$(1),model,model_$(corner),CORNER=$(corner))
)

# constraints of each mode as the timer holds them, free of the sign-off helper
$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_STAGES)/$(1)/sdc_$(mode).stamp: $(call handoff_dir,$(1))/final.odb $(call handoff_dir,$(1))/final.spef \
    $(call handoff_block_views,$(1)) flow/handoff/sdc.tcl flow/common.tcl flow/$(1)/setup.tcl constraints/$(1).sdc FORCE
	$$(call stamp,$$(SLOW_LIBS))
$(HANDOFF)/$(1)/$(1)_$(mode).sdc: $(HANDOFF_STAGES)/$(1)/sdc_$(mode).stamp
	$$(call handoff_session,$(1),sdc,sdc_$(mode),MODE=$(mode))
	@! grep -n "sdc.tcl\|at_mean_arrival\|mean_clock_arrival\|clock_arrival" $$@ \
	  || { echo "$$@ still depends on the sign-off helper"; rm $$@; exit 1; }
)

$(HANDOFF)/$(1)/test_setup.txt: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc) flow/handoff/test_setup.py
	$(PYTHON_EXE) flow/handoff/test_setup.py --level $(1) --out $$@ $$(filter %.sdc,$$^)

# The manifest is redone for a new commit or a changed tree, as well as for changed views.
$(HANDOFF_STAGES)/$(1)/manifest.stamp: FORCE
	$$(call stamp,$$(shell git rev-parse HEAD; git status --porcelain | sha256sum))
$(HANDOFF)/$(1)/manifest.txt: $(call handoff_views,$(1)) $(HANDOFF_STAGES)/$(1)/manifest.stamp flow/handoff/manifest.sh
	flow/handoff/manifest.sh $(HANDOFF)/$(1) > $$@.new
	@mv $$@.new $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/manifest.txt)
	@for manifest in $^; do sed -n 1,3p $$manifest; echo "$$(grep -c '^[0-9a-f]\{64\} ' $$manifest) files in $$(dirname $$manifest)"; done

# View check: the ports of each level's LEF and Liberty views against its netlist, and the
# engine's model at a few ports against flat timing of the routed engine, at every corner
VIEW_CHECK := $(HANDOFF)/check
VIEW_PORTS := ld_data[0] ld_data[511] ld_valid me_credit ld_ready me_data[0] me_valid ring_in_data[0] \
              ring_out_data[0] tap_tdi tap_tdo
VIEW_LIMIT := 10
VIEW_SUPPLY_attn_slice := M6
VIEW_SUPPLY_attn_engine := M9

$(VIEW_CHECK)/flat_%.txt: $(FROM_ENGINE)/final.v $(FROM_ENGINE)/final.spef $(FROM_SLICE)/final.v $(FROM_SLICE)/final.spef \
                          constraints/attn_engine.sdc flow/common.tcl scripts/flat_design.tcl scripts/view_timing.tcl
	@mkdir -p $(@D)
	@echo "flat timing of attn_engine at $*"
	@VIEW=flat CORNER=$* ENGINE_DIR=$(FROM_ENGINE) SLICE_DIR=$(FROM_SLICE) PORTS="$(VIEW_PORTS)" TIMING_OUT=$@.new \
	  $(PNR_NARROW) -log $(VIEW_CHECK)/flat_$*.log scripts/view_timing.tcl > /dev/null 2>&1 \
	  || { tail -20 $(VIEW_CHECK)/flat_$*.log; exit 1; }
	@mv $@.new $@

# timing through a model: its Liberty file, the corner
define view_model_timing
	@mkdir -p $(@D)
	@echo "timing through $(1)"
	@$(PYTHON_EXE) scripts/check_views.py wrapper --cell attn_engine --lib $(1) --out $(@D)/model_top_$(2).v
	@VIEW=model CORNER=$(2) MODEL_LIB=$(1) MODEL_LEF=$(HANDOFF)/attn_engine/attn_engine.lef \
	  MODEL_TOP=$(@D)/model_top_$(2).v PORTS="$(VIEW_PORTS)" TIMING_OUT=$@.new \
	  $(PNR_NARROW) -log $(@D)/model_$(2).log scripts/view_timing.tcl > /dev/null 2>&1 \
	  || { tail -20 $(@D)/model_$(2).log; exit 1; }
	@mv $@.new $@
endef

$(VIEW_CHECK)/model_%.txt: $(HANDOFF)/attn_engine/attn_engine_%.lib $(HANDOFF)/attn_engine/attn_engine.lef \
                           constraints/attn_engine.sdc flow/common.tcl scripts/view_timing.tcl scripts/check_views.py
	$(call view_model_timing,$<,$*)

# The written constraints of each mode must give the flow's own timing of the level at SS:
# level, folder of the constraints, result
define view_sdc_check
$(3): $(foreach mode,$(HANDOFF_MODES),$(2)/$(1)_$(mode).sdc) scripts/sdc_timing.tcl \
    $(call handoff_dir,$(1))/final.odb $(call handoff_dir,$(1))/final.spef $(call handoff_dir,$(1))/reports/final_timing.txt \
    $(call handoff_block_views,$(1))
	@mkdir -p $$(@D)
	@for mode in $(HANDOFF_MODES); do \
	  MODE=$$$$mode CORNER=ss LEVEL_DIR=$(call handoff_dir,$(1)) SDC=$(2)/$(1)_$$$$mode.sdc \
	  BLOCK_LEFS="$(call handoff_block_lefs,$(1))" BLOCK_LIBS="$(call handoff_block_libs,$(1))" \
	  TIMING_OUT=$$(@D)/$(1)_sdc_$$$$mode.wns $$(PNR) -log $$(@D)/$(1)_sdc_$$$$mode.log \
	  scripts/sdc_timing.tcl > /dev/null 2>&1 || rm -f $$(@D)/$(1)_sdc_$$$$mode.wns; done
	@{ printf "%-8s %-6s %9s %11s %9s  %s\n" mode corner "WNS (ps)" "TNS (ps)" "hold (ps)" "flow's own"; \
	  for mode in $(HANDOFF_MODES); do \
	    test -s $$(@D)/$(1)_sdc_$$$$mode.wns || { echo "$$$$mode did not run: $$$$(grep -m1 Error $$(@D)/$(1)_sdc_$$$$mode.log)"; continue; }; \
	    paste -d' ' $$(@D)/$(1)_sdc_$$$$mode.wns $(call handoff_dir,$(1))/reports/final_$$$${mode}_ss.wns \
	    | awk '{ same = $$$$1 == $$$$6 && $$$$2 == $$$$7; for (i = 3; i <= 5; i++) same = same && ($$$$i - $$$$(i + 5)) ^ 2 < 0.01; \
	             printf "%-8s %-6s %9.1f %11.1f %9.1f  %s\n", $$$$1, $$$$2, $$$$3, $$$$4, $$$$5, same ? "same" : "differs" }'; \
	  done; } > $$@.new
	@cat $$@.new
	@! grep -q "did not run\|differs" $$@.new || { rm $$@.new; echo "the written constraints of $(1) fail"; exit 1; }
	@mv $$@.new $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call view_sdc_check,$(level),$(HANDOFF)/$(level),$(VIEW_CHECK)/$(level)_sdc.txt)))

# ports of a level: level, corner, further options
view_check = $(PYTHON_EXE) scripts/check_views.py check --cell $(1) --lib $(HANDOFF)/$(1)/$(1)_$(2).lib \
  --lef $(HANDOFF)/$(1)/$(1).lef --netlist $(HANDOFF)/$(1)/$(1).v --supply-layer $(VIEW_SUPPLY_$(1)) $(3)

check-views: $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level)/,$(level).lef $(level).v \
               $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib))) \
             $(foreach corner,$(HANDOFF_CORNERS),$(VIEW_CHECK)/flat_$(corner).txt $(VIEW_CHECK)/model_$(corner).txt) \
             $(foreach level,$(HANDOFF_LEVELS),$(VIEW_CHECK)/$(level)_sdc.txt)
	@for level in $(HANDOFF_LEVELS); do echo "$$level timed from its written constraints"; \
	  cat $(VIEW_CHECK)/$${level}_sdc.txt; done
	@failed=""; for corner in $(HANDOFF_CORNERS); do \
	  echo "attn_slice views at $$corner"; $(call view_check,attn_slice,$$corner) || failed="$$failed attn_slice_$$corner"; \
	  echo "attn_engine views at $$corner"; $(call view_check,attn_engine,$$corner,--flat $(VIEW_CHECK)/flat_$$corner.txt \
	    --model $(VIEW_CHECK)/model_$$corner.txt --ports "$(VIEW_PORTS)" --limit $(VIEW_LIMIT)) \
	    || failed="$$failed attn_engine_$$corner"; \
	done; test -z "$$failed" || { echo "views that failed:$$failed"; exit 1; }

# The check must refuse an engine model that lacks me_valid and whose setup at ld_data[0] is
# 50 ps too long.
$(VIEW_CHECK)/faulty/attn_engine_ss.lib: $(HANDOFF)/attn_engine/attn_engine_ss.lib tests/cases/engine_model_faults.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) tests/cases/engine_model_faults.py $< $@

# It must also refuse slice constraints that source the sign-off helper or have changed.
$(VIEW_CHECK)/faulty/attn_slice_func.sdc: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/attn_slice/attn_slice_$(mode).sdc) \
                                          tests/cases/slice_sdc_faults.sh
	tests/cases/slice_sdc_faults.sh $(HANDOFF)/attn_slice $(@D)
$(filter-out %_func.sdc,$(foreach mode,$(HANDOFF_MODES),$(VIEW_CHECK)/faulty/attn_slice_$(mode).sdc)): \
  $(VIEW_CHECK)/faulty/attn_slice_func.sdc
$(eval $(call view_sdc_check,attn_slice,$(VIEW_CHECK)/faulty,$(VIEW_CHECK)/faulty/attn_slice_sdc.txt))

$(VIEW_CHECK)/faulty/model_ss.txt: $(VIEW_CHECK)/faulty/attn_engine_ss.lib $(HANDOFF)/attn_engine/attn_engine.lef \
                                   constraints/attn_engine.sdc flow/common.tcl scripts/view_timing.tcl scripts/check_views.py
	$(call view_model_timing,$<,ss)

check-views-bad: $(VIEW_CHECK)/flat_ss.txt $(VIEW_CHECK)/faulty/model_ss.txt $(HANDOFF)/attn_engine/attn_engine.lef \
                 $(HANDOFF)/attn_engine/attn_engine.v
	@if $(PYTHON_EXE) scripts/check_views.py check --cell attn_engine --lib $(VIEW_CHECK)/faulty/attn_engine_ss.lib \
	    --lef $(HANDOFF)/attn_engine/attn_engine.lef --netlist $(HANDOFF)/attn_engine/attn_engine.v \
	    --supply-layer M9 --flat $(VIEW_CHECK)/flat_ss.txt --model $(VIEW_CHECK)/faulty/model_ss.txt \
	    --ports "$(VIEW_PORTS)" --limit $(VIEW_LIMIT) > $(VIEW_CHECK)/faulty/check.log 2>&1; then \
	  cat $(VIEW_CHECK)/faulty/check.log; echo "the view check passed a faulty model"; exit 1; fi
	@cat $(VIEW_CHECK)/faulty/check.log
	@grep -q "lacks port me_valid" $(VIEW_CHECK)/faulty/check.log \
	  && grep -q "ld_data\[0\] setup differs" $(VIEW_CHECK)/faulty/check.log \
	  || { echo "the view check missed a fault of the model"; exit 1; }
	@echo "the faulty model was refused"
	@if $(MAKE) --no-print-directory $(VIEW_CHECK)/faulty/attn_slice_sdc.txt > $(VIEW_CHECK)/faulty/sdc.log 2>&1; then \
	  cat $(VIEW_CHECK)/faulty/sdc.log; echo "the view check passed faulty constraints"; exit 1; fi
	@cat $(VIEW_CHECK)/faulty/sdc.log
	@grep -q "^func .*did not run" $(VIEW_CHECK)/faulty/sdc.log && grep -q "^capture .*differs" $(VIEW_CHECK)/faulty/sdc.log \
	  || { echo "the view check missed a fault of the constraints"; exit 1; }
	@echo "the faulty constraints were refused"
