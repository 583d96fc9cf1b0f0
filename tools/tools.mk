# Tool commands of the flow; the Makefile names none of them directly

THREADS ?= 8

# synthesis
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# placement and routing, and the same with two threads for the four timing runs side by side
PNR_TOOL := laypnr
PNR = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit
PNR_NARROW = $(PNR_TOOL) -no_init -no_splash -threads 2 -exit

# the placement tool's lines on files read, left out of what a check prints
PNR_QUIET = grep -v "^read \|^generated-by\|ODB-0227\|ODB-0394"

# pictures: the open tool, which reads the layout as DEF
VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit

# GDS merge: KLayout's Python module, with the kit's layer map
GDS_MERGE = $(PYTHON_EXE) flow/gds_merge.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt

# every installed tool that a build or CI run calls; a missing one stops the run
TOOL_COMMANDS := signoff $(SYNTH_TOOL) $(PNR_TOOL) poppy eqcheck verilator yosys openroad python3

.PHONY: tools-present
tools-present:
	@for tool in $(TOOL_COMMANDS); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# four-state simulation of the testbench: file list, top, seed, cache folder
FOUR_STATE_SIM = poppy sim -f $(1) --top $(2) --seed $(3) --cache $(4)
# the same simulator's thread cap, for compile and run: count
FOUR_STATE_THREADS = --threads $(1) --build-threads $(1)
# four-state simulation that also writes the switching activity (SAIF) of a scope from a time on,
# arrays included: file list, top, seed, cache folder, activity file, scope, start in ps
FOUR_STATE_ACTIVITY = $(call FOUR_STATE_SIM,$(1),$(2),$(3),$(4)) --activity $(5) --activity-scope $(6) \
  --activity-from $(7) +vcd_arrays
