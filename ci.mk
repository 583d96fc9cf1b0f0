# Continuous integration: every step in order, stopping at the first that fails

include tools/equivalence.mk

CI_SIGNOFF = $(BUILD)/signoff-ci
EARLY_SIGNOFF = $(BUILD)/signoff-early
MUTANT_JOBS ?= 8

CI_STEPS := tools-present model-test ci-function ci-flow equivalence-slice early-slice early-engine

.PHONY: ci ci-function early-slice early-engine

ci:
	@for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step || { echo "CI failed in $$step"; exit 1; }; \
	  echo "CI step $$step passed in $$(( $$(date +%s) - start )) s"; \
	done

# A run cut short by --only or --early passes when it exits 0 with SIGNOFF PARTIAL and no
# check has failed. Arguments: configuration, options, output folder.
define signoff_partial
	@mkdir -p $(dir $(3))
	@echo "signoff run $(1) $(2)"
	@signoff run $(1) $(2) --out $(3) > $(3).log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|N/A|OPEN) |^ +note: " $(3).log; tail -n 1 $(3).log; \
	if [ $$status -ne 0 ] || ! tail -n 1 $(3).log | grep -q "^SIGNOFF PARTIAL" || grep -q "^FAIL" $(3).log; then \
	  grep -A12 "^FAIL" $(3).log || tail -n 20 $(3).log; echo "signoff failed (exit $$status), log in $(3).log"; exit 1; fi
endef

# design, the locked testbench, mutants and coverage (both with the second bench) and the
# planted faults of the engine, and design and the locked testbench of the slice
ci-function:
	$(call signoff_partial,signoff/attn_engine.toml,--only lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage$(comma)faults -j $(MUTANT_JOBS),$(CI_SIGNOFF)/engine-function)
	$(call signoff_partial,signoff/attn_slice.toml,--only lock$(comma)design$(comma)bench -j $(MUTANT_JOBS),$(CI_SIGNOFF)/slice-function)

# constraints and taps of each level before routing: the placed slice, the synthesized engine
early-slice: place-slice-db
	$(call signoff_partial,signoff/attn_slice.toml,--early $(SLICE)/place.def,$(EARLY_SIGNOFF)/attn_slice)

# The engine for its early check is synthesized with the slice as a black box and no views of
# it, so CI needs no routed slice; the slice's own paths are judged at its level.
CI_ENGINE = build/attn_engine_ci

$(CI_ENGINE)/synth.v: $(wildcard rtl/*.sv rtl/*.svh) constraints/attn_engine.sdc $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	$(call synthesize,attn_engine,,,attn_slice)

early-engine: $(CI_ENGINE)/synth.v
	$(call signoff_partial,signoff/attn_engine.toml,--early $(CI_ENGINE)/synth.v -D slice_dir=$(CI_ENGINE)/no-slice-views,$(EARLY_SIGNOFF)/attn_engine)
