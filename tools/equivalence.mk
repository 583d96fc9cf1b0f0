# Equivalence of the placed slice with its RTL

# The rules name only phony targets as prerequisites, and their recipes read the Makefile's
# variables when they run, so this file can be included ahead of those variables.

EQUIVALENCE_TOOL := eqcheck
EQUIVALENCE_JOB := tools/equivalence_job.yaml
REFERENCE = $(SYNTH_TOOL) ref

empty :=
space := $(empty) $(empty)
comma := ,

# design files of the slice, from its description
SLICE_DESIGN := designs/attn_slice.json
design_key = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(1) $(2))

# The check runs in the level's real folder, because eqcheck refuses a path through a link,
# with its inputs one folder below and the synthesis stages as hints.
SLICE_CHECK = $(SLICE)/equivalence
SLICE_SCAN_OUTPUTS := scan_out
SLICE_CONSTANTS := scan_en: 0, scan_mode: 0

.PHONY: equivalence-slice equivalence-slice-inputs eqcheck-slice eqcheck-slice-bad

equivalence-slice: eqcheck-slice

equivalence-slice-inputs: place-slice-db
	@rm -rf $(SLICE_CHECK) && mkdir -p $(SLICE_CHECK)/good

# netlist of the placement database, and a copy without the scan outputs
	@DB=$(SLICE)/place.odb NETLIST=$(SLICE_CHECK)/place.v \
	  $(PNR) -log $(SLICE_CHECK)/netlist.log tools/write_netlist.tcl > /dev/null 2>&1 \
	  || { tail -20 $(SLICE_CHECK)/netlist.log; exit 1; }
	@sed -E -e '1,/\);/{/^ *$(SLICE_SCAN_OUTPUTS),$$/d; s/, *$(SLICE_SCAN_OUTPUTS)\b//}' \
	  -e 's/^( *)output (\[[0-9]+:[0-9]+\] )?$(SLICE_SCAN_OUTPUTS);/\1wire \2$(SLICE_SCAN_OUTPUTS);/' \
	  $(SLICE_CHECK)/place.v > $(SLICE_CHECK)/good/net.v
	@! grep -q "output .*\b$(SLICE_SCAN_OUTPUTS);" $(SLICE_CHECK)/good/net.v \
	  || { echo "the scan outputs are still ports of the netlist copy"; exit 1; }

# reference from the RTL, without the scan outputs
	@$(REFERENCE) --top attn_slice $(foreach lib,$(SLOW_LIBS) $(RAM_LIB),--lib $(lib)) \
	  --remove-port $(SLICE_SCAN_OUTPUTS) $(addprefix -I ,$(call design_key,$(SLICE_DESIGN),inc)) \
	  --findings $(SLICE_CHECK)/good/ref.findings -o $(SLICE_CHECK)/good/ref.v \
	  $(call design_key,$(SLICE_DESIGN),files) > $(SLICE_CHECK)/reference.log 2>&1 \
	  || { tail -20 $(SLICE_CHECK)/reference.log; exit 1; }

# job
	@sed -e 's#@CASE@#$(notdir $(SLICE_CHECK))/good#g' -e 's#@TOP@#attn_slice#g' \
	  -e 's#@LIBERTY@#$(subst $(space),$(comma)$(space),$(strip $(SLOW_LIBS) $(RAM_LIB)))#' \
	  -e 's#@CLOCKS@#clk#' -e 's#@CONSTANTS@#$(SLICE_CONSTANTS)#' -e 's#@THREADS@#$(THREADS)#' \
	  $(EQUIVALENCE_JOB) > $(SLICE_CHECK)/good/job.yaml

# Only exit status 0 passes. Status 2 (no answer) can hide a real fault.
eqcheck-slice: equivalence-slice-inputs
	@echo "equivalence of the placed attn_slice with its RTL"
	@cd "$$(realpath $(SLICE))" && $(EQUIVALENCE_TOOL) --config $(notdir $(SLICE_CHECK))/good/job.yaml \
	  > $(notdir $(SLICE_CHECK))/good/run.log 2>&1; status=$$?; \
	  grep -h "Verdict" $(notdir $(SLICE_CHECK))/good/run.log || tail -20 $(notdir $(SLICE_CHECK))/good/run.log; \
	  [ $$status -eq 0 ] || { grep -h "diagnosis" $(notdir $(SLICE_CHECK))/good/run.log | head -8; \
	    echo "the placed slice is not proved equal to its RTL (exit $$status)"; exit 1; }

# The check must refuse a copy of the netlist in which the first AND2x2 became an OR2x2.
eqcheck-slice-bad: equivalence-slice-inputs
	@mkdir -p $(SLICE_CHECK)/bad
	@cp $(SLICE_CHECK)/good/ref.v $(SLICE_CHECK)/good/ref.v.boxes $(SLICE_CHECK)/bad/
	@sed '0,/^ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $(SLICE_CHECK)/good/net.v > $(SLICE_CHECK)/bad/net.v
	@! cmp -s $(SLICE_CHECK)/good/net.v $(SLICE_CHECK)/bad/net.v || { echo "no gate was changed"; exit 1; }
	@sed 's#/good/#/bad/#g' $(SLICE_CHECK)/good/job.yaml > $(SLICE_CHECK)/bad/job.yaml
	@cd "$$(realpath $(SLICE))" && $(EQUIVALENCE_TOOL) --config $(notdir $(SLICE_CHECK))/bad/job.yaml \
	  > $(notdir $(SLICE_CHECK))/bad/run.log 2>&1; status=$$?; \
	  grep -h "Found difference for\|Verdict" $(notdir $(SLICE_CHECK))/bad/run.log; \
	  [ $$status -eq 1 ] || { echo "the changed netlist was not refused (exit $$status)"; exit 1; }
	@echo "the changed netlist was refused"
