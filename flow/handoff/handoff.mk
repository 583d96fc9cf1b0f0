# Hand-off views of both levels for the chip, from the final databases

HANDOFF_FROM ?= build
HANDOFF ?= build/handoff
HANDOFF_STAGES := $(HANDOFF)/stages
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift capture bist
HANDOFF_LEVELS := attn_slice attn_engine
FROM_SLICE := $(HANDOFF_FROM)/attn_slice
FROM_ENGINE := $(HANDOFF_FROM)/attn_engine

.PHONY: handoff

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
	@LEVEL=$(1) LEVEL_DIR=$(HANDOFF_FROM)/$(1) BLOCK_DIR=$(FROM_SLICE) VIEWS_DIR=$(HANDOFF)/$(1) \
	  BLOCK_LEFS="$(call handoff_block_lefs,$(1))" BLOCK_LIBS="$(call handoff_block_libs,$(1))" $(4) \
	  $(PNR) -log $(HANDOFF_STAGES)/$(1)/$(3).log flow/handoff/$(2).tcl > /dev/null 2>&1 \
	  || { tail -20 $(HANDOFF_STAGES)/$(1)/$(3).log; exit 1; }
endef

define handoff_level
$(HANDOFF_STAGES)/$(1)/copies.stamp: $(HANDOFF_FROM)/$(1)/final.gds $(HANDOFF_FROM)/$(1)/final.v \
                                     $(HANDOFF_FROM)/$(1)/scan_chains.txt flow/handoff/README.txt FORCE
	$$(call stamp,)
$(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/scan_chains.txt \
$(HANDOFF)/$(1)/README.txt &: $(HANDOFF_STAGES)/$(1)/copies.stamp
	@mkdir -p $(HANDOFF)/$(1)
	cp $(HANDOFF_FROM)/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(HANDOFF_FROM)/$(1)/final.v $(HANDOFF)/$(1)/$(1).v
	cp $(HANDOFF_FROM)/$(1)/scan_chains.txt $(HANDOFF)/$(1)/scan_chains.txt
	sed "s/LEVEL/$(1)/g" flow/handoff/README.txt > $(HANDOFF)/$(1)/README.txt

# abstract
$(HANDOFF_STAGES)/$(1)/abstract.stamp: $(HANDOFF_FROM)/$(1)/final.odb $(call handoff_block_views,$(1)) \
                                       flow/handoff/abstract.tcl flow/common.tcl flow/$(1)/setup.tcl FORCE
	$$(call stamp,$$(CELL_LEFS))
$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF_STAGES)/$(1)/abstract.stamp
	$$(call handoff_session,$(1),abstract,abstract)

# timing model and parasitics of each corner, each in a session of its own
$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_STAGES)/$(1)/model_$(corner).stamp: $(HANDOFF_FROM)/$(1)/final.odb $(call handoff_block_views,$(1)) \
    flow/handoff/model.tcl flow/common.tcl flow/$(1)/setup.tcl constraints/$(1).sdc FORCE
	$$(call stamp,$$(call corner_libs,$(call corner_upper,$(corner))))
$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef &: $(HANDOFF_STAGES)/$(1)/model_$(corner).stamp
	$$(call handoff_session,$(1),model,model_$(corner),CORNER=$(corner))
)

# constraints of each mode as the timer holds them, free of the sign-off helper
$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_STAGES)/$(1)/sdc_$(mode).stamp: $(HANDOFF_FROM)/$(1)/final.odb $(HANDOFF_FROM)/$(1)/final.spef \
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

