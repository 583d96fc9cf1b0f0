# Final-netlist simulations: scan flush and BIST, with cells from the typical Liberty

NETLIST_SIM_DIR ?= build/netlist-sim
NETLIST_SIM_JOBS ?= $(shell nproc)
NETLIST_SIM_CHAINS ?= build/attn_engine/scan_chains.txt
NETLIST_SIM_NETLISTS ?= build/attn_slice/final.v build/attn_engine/final.v
NETLIST_SIM_BENCH ?= tb
NETLIST_SIM_SOURCES := $(NETLIST_SIM_NETLISTS) $(wildcard scripts/scan_shift_sim/*) tb/attn_fault_pkg.sv tb/fakeram_256x128.sv

# extra plusargs, for example SCAN_SHIFT_ARGS=+miscount=7 to expect chain 7 one flop longer
SCAN_SHIFT_ARGS ?=
BIST_NETLIST_ARGS ?= +test=bist +seed=1 +period_ns=1.0

NETLIST_SIM_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -j $(NETLIST_SIM_JOBS) -v $(NETLIST_SIM_DIR)/cells.v

.PHONY: scan-shift-sim bist-netlist-sim scan-shift-sim-bad bist-netlist-sim-bad

# The Liberty reader leaves out the clock gates, whose models are our own.
$(NETLIST_SIM_DIR)/cells.v: $(TYPICAL_LIBS)
	@test -n "$(TYPICAL_LIBS)" || { echo "netlist-sim: no typical Liberty listed"; exit 1; }
	mkdir -p $(NETLIST_SIM_DIR)
	yosys -q -l $(NETLIST_SIM_DIR)/cells.log \
	  -p "$(foreach lib,$(TYPICAL_LIBS),read_liberty -ignore_miss_func -ignore_miss_dir $(lib);) write_verilog -noattr $@"

# flop count of each chain, in hex, from the chain file's summary lines
$(NETLIST_SIM_DIR)/chain_lengths.memh: $(NETLIST_SIM_CHAINS)
	mkdir -p $(NETLIST_SIM_DIR)
	awk '$$1 == "chain" && $$4 == "flops" { printf "%x\n", $$3; count++ } END { exit count != 40 }' $< > $@ \
	  || { echo "netlist-sim: $< does not give 40 chain lengths"; exit 1; }

# the clock gates' models and the netlists, written again whenever the list changes
$(NETLIST_SIM_DIR)/netlist.f: FORCE
	@mkdir -p $(@D)
	@{ echo scripts/scan_shift_sim/clock_gates.sv; for netlist in $(NETLIST_SIM_NETLISTS); do echo $$netlist; done; } \
	  > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(NETLIST_SIM_DIR)/scan/Vscan_shift_tb: $(NETLIST_SIM_SOURCES) $(NETLIST_SIM_DIR)/netlist.f $(NETLIST_SIM_DIR)/cells.v
	mkdir -p $(NETLIST_SIM_DIR)/scan
	$(NETLIST_SIM_VERILATOR) --top-module scan_shift_tb -Mdir $(NETLIST_SIM_DIR)/scan -o Vscan_shift_tb \
	  -f scripts/scan_shift_sim/scan_shift.f -f $(NETLIST_SIM_DIR)/netlist.f \
	  > $(NETLIST_SIM_DIR)/scan/build.log 2>&1 || { tail -n 30 $(NETLIST_SIM_DIR)/scan/build.log; exit 1; }

scan-shift-sim: $(NETLIST_SIM_DIR)/scan/Vscan_shift_tb $(NETLIST_SIM_DIR)/chain_lengths.memh
	@start=$$(date +%s); \
	$(NETLIST_SIM_DIR)/scan/Vscan_shift_tb +lengths=$(NETLIST_SIM_DIR)/chain_lengths.memh $(SCAN_SHIFT_ARGS) \
	  > $(NETLIST_SIM_DIR)/scan/run.log 2>&1; \
	status=$$?; \
	cat $(NETLIST_SIM_DIR)/scan/run.log; \
	echo "scan-shift-sim: $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && grep -qx 'SCAN PASS' $(NETLIST_SIM_DIR)/scan/run.log

# The engine testbench with the netlists in place of the RTL runs in the
# four-state simulator, because Verilator had not finished compiling it after
# 25 minutes.
$(NETLIST_SIM_DIR)/bist/files.f: $(NETLIST_SIM_DIR)/netlist.f $(NETLIST_SIM_BENCH)/attn_tb.f $(NETLIST_SIM_DIR)/cells.v
	mkdir -p $(NETLIST_SIM_DIR)/bist
	{ echo '--timescale 1ns/1ps'; echo '-v $(NETLIST_SIM_DIR)/cells.v'; cat $(NETLIST_SIM_DIR)/netlist.f; \
	  sed 's|^-Itb$$|-I$(NETLIST_SIM_BENCH)|; s|^tb/|$(NETLIST_SIM_BENCH)/|' $(NETLIST_SIM_BENCH)/attn_tb.f; } > $@

bist-netlist-sim: $(NETLIST_SIM_DIR)/bist/files.f $(NETLIST_SIM_SOURCES) \
                  $(wildcard $(NETLIST_SIM_BENCH)/*.sv $(NETLIST_SIM_BENCH)/*.svh)
	@test -n '$(call FOUR_STATE_SIM,x,x,1,x)' || { echo "bist-netlist-sim: FOUR_STATE_SIM is not set"; exit 1; }
	@start=$$(date +%s); \
	$(call FOUR_STATE_SIM,$(NETLIST_SIM_DIR)/bist/files.f,attn_tb,1,$(NETLIST_SIM_DIR)/bist/cache) \
	  $(call FOUR_STATE_THREADS,$(NETLIST_SIM_JOBS)) $(BIST_NETLIST_ARGS) > $(NETLIST_SIM_DIR)/bist/run.log 2>&1; \
	status=$$?; \
	cat $(NETLIST_SIM_DIR)/bist/run.log; \
	echo "bist-netlist-sim: $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(NETLIST_SIM_DIR)/bist/run.log && ! grep -q 'BENCH FAIL' $(NETLIST_SIM_DIR)/bist/run.log

# Bad cases. The flush runs on a copy of the engine netlist with one chain cut,
# and BIST runs with a stuck bit in one memory that the bench does not plan
# for. Each passes only when its simulation runs to the end, fails, and names
# the fault: the cut chain alone, or the memory's bit alone in the failure map.
NETLIST_SIM_BAD_CHAIN ?= 17
NETLIST_SIM_BAD_NETLIST := $(NETLIST_SIM_DIR)/bad/attn_engine_chain$(NETLIST_SIM_BAD_CHAIN).v

# slice 2 K1 is bit 17 of the map, which the bench prints as 9 hex digits
BIST_BAD_MEMORY ?= u_slice2.*u_key1.
BIST_BAD_MAP ?= 000020000

$(NETLIST_SIM_BAD_NETLIST): build/attn_engine/final.v $(NETLIST_SIM_CHAINS) scripts/scan_shift_sim/cut_chain.tcl
	mkdir -p $(@D)
	tclsh scripts/scan_shift_sim/cut_chain.tcl $(NETLIST_SIM_CHAINS) $(NETLIST_SIM_BAD_CHAIN) $< $@

$(NETLIST_SIM_DIR)/bad/scan/files.f: scripts/scan_shift_sim/scan_shift.f $(NETLIST_SIM_DIR)/netlist.f
	mkdir -p $(@D)
	{ sed 's|^build/attn_engine/final.v$$|$(NETLIST_SIM_BAD_NETLIST)|' $(NETLIST_SIM_DIR)/netlist.f; \
	  cat scripts/scan_shift_sim/scan_shift.f; } > $@
	grep -qx '$(NETLIST_SIM_BAD_NETLIST)' $@ || { echo "netlist-sim: no engine netlist to replace in $@"; exit 1; }

$(NETLIST_SIM_DIR)/bad/scan/Vscan_shift_tb: $(NETLIST_SIM_DIR)/bad/scan/files.f $(NETLIST_SIM_BAD_NETLIST) \
    $(NETLIST_SIM_SOURCES) $(NETLIST_SIM_DIR)/cells.v
	$(NETLIST_SIM_VERILATOR) --top-module scan_shift_tb -Mdir $(@D) -o Vscan_shift_tb -f $< \
	  > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

scan-shift-sim-bad: $(NETLIST_SIM_DIR)/bad/scan/Vscan_shift_tb $(NETLIST_SIM_DIR)/chain_lengths.memh
	@log=$(NETLIST_SIM_DIR)/bad/scan/run.log; \
	start=$$(date +%s); \
	$< +lengths=$(NETLIST_SIM_DIR)/chain_lengths.memh > $$log 2>&1; \
	status=$$?; \
	cat $$log; \
	echo "scan-shift-sim-bad: $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || ! grep -q '^scan_shift_tb: [0-9]* chains, lengths' $$log; then \
	  echo "scan-shift-sim-bad: the flush did not run to its end"; exit 1; fi; \
	grep -qx 'SCAN FAIL' $$log || { echo "scan-shift-sim-bad: the flush passed with chain $(NETLIST_SIM_BAD_CHAIN) cut"; exit 1; }; \
	grep -qx 'scan_shift_tb: chains with errors: $(NETLIST_SIM_BAD_CHAIN)' $$log \
	  || { echo "scan-shift-sim-bad: the report does not name chain $(NETLIST_SIM_BAD_CHAIN) alone"; exit 1; }; \
	echo "scan-shift-sim-bad: the cut in chain $(NETLIST_SIM_BAD_CHAIN) was found"

bist-netlist-sim-bad: $(NETLIST_SIM_DIR)/bist/files.f $(NETLIST_SIM_SOURCES) \
                      $(wildcard $(NETLIST_SIM_BENCH)/*.sv $(NETLIST_SIM_BENCH)/*.svh)
	@test -n '$(call FOUR_STATE_SIM,x,x,1,x)' || { echo "bist-netlist-sim-bad: FOUR_STATE_SIM is not set"; exit 1; }
	@mkdir -p $(NETLIST_SIM_DIR)/bad/bist
	@log=$(NETLIST_SIM_DIR)/bad/bist/run.log; \
	start=$$(date +%s); \
	$(call FOUR_STATE_SIM,$<,attn_tb,1,$(NETLIST_SIM_DIR)/bad/bist/cache) \
	  $(call FOUR_STATE_THREADS,$(NETLIST_SIM_JOBS)) $(BIST_NETLIST_ARGS) '+stuck_memory=$(BIST_BAD_MEMORY)' > $$log 2>&1; \
	status=$$?; \
	grep -v '^cycle ' $$log; \
	echo "bist-netlist-sim-bad: $$(( $$(date +%s) - start )) s"; \
	if [ $$status -gt 1 ] || ! grep -q '^attn_tb: .* errors, .* cycles$$' $$log; then \
	  echo "bist-netlist-sim-bad: the run did not reach its end"; exit 1; fi; \
	[ $$(grep -c '^fakeram_256x128: read bit .* stuck at 1 in ' $$log) -eq 1 ] \
	  || { echo "bist-netlist-sim-bad: '$(BIST_BAD_MEMORY)' does not name exactly one memory"; exit 1; }; \
	grep -qx 'BENCH FAIL' $$log || { echo "bist-netlist-sim-bad: the run passed with a stuck bit"; exit 1; }; \
	grep -q 'BIST status .* seen busy 0 done 1 pass 0 map $(BIST_BAD_MAP)$$' $$log \
	  || { echo "bist-netlist-sim-bad: no failure map names $(BIST_BAD_MEMORY) alone (map $(BIST_BAD_MAP))"; exit 1; }; \
	echo "bist-netlist-sim-bad: the failure map names $(BIST_BAD_MEMORY) (map $(BIST_BAD_MAP))"
