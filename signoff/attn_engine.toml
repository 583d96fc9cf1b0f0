# Sign-off of the engine top
# The bump array's feed points are generated from the routed grid (make bump-sources).
include = [
    "signoff/attn_engine.limits.toml",
    "signoff/attn_engine.bumps.toml",
]
design = "design.json"

# where the slice's views are read from
[vars]
slice_dir = "build/attn_slice"

[files]
synth = "build/attn_engine/synth.v"
def = "build/attn_engine/final.def"
gds = "build/attn_engine/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "attn_slice"
lef = "$slice_dir/attn_slice.lef"
gds = "$slice_dir/final.gds"
lib = { slow = "$slice_dir/attn_slice_ss.lib", typical = "$slice_dir/attn_slice_tt.lib", fast = "$slice_dir/attn_slice_ff.lib" }

# A second bench of the engine, with the locked bench's classes: core resets while a pass's
# settings fetch is in the ring domain, each followed by a pass taken at the release. The locked
# bench has no such step, so the fault below passed every run of it. The sign-off's mutants and
# coverage checks run it beside the locked bench (not at a release); its bench check does not,
# and make bench-fetch runs it alone.
[[extra_bench]]
top = "attn_fetch_tb"
files = [
    "tb/attn_fault_pkg.sv",
    "tb/attn_ref_pkg.sv",
    "tb/attn_scoreboard_pkg.sv",
    "tb/attn_bench_pkg.sv",
    "tb/attn_port_if.sv",
    "tb/fakeram_256x128.sv",
    "tests/bench/attn_fetch_tb.sv",
]
inc = ["tb", "rtl"]
plusargs = ["+seed=1"]
timescale = "1ns/1ps"

# The fetch's settle flag inverted: a pass taken at once after a core reset fetches at once, and
# can take the ring's answer to the request that the reset cut. The second bench must fail on
# both counts: a first beat too early, and sums of another head's BIAS.
[[fault]]
name = "fetch_settle_inverted_fill"
patch = "tests/faults/fetch_settle_inverted.patch"
command = "make bench-fetch"
says = "expected at least"

[[fault]]
name = "fetch_settle_inverted_sums"
patch = "tests/faults/fetch_settle_inverted.patch"
command = "make bench-fetch"
says = "values differ"

# modes, one constraint file chosen by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/attn_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_engine.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/attn_engine.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/attn_engine.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain jumps between groups of flops, enters or leaves a slice, or changes clock"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl.busy", "u_bist_ctrl.done", "u_cfg_fetch.fetch_request", "u_cfg_regs.fetch_acknowledge", "u_load_unit.pass_pending", "u_tap.bist_request"]
reason = "two-stage synchronizers: BIST and pass status levels, the settings fetch's request and acknowledge, and the TAP's BIST request"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.map", "u_bist_ctrl.pass"]
reason = "held still while done is high, and captured by the TAP only after its synchronized copy of done"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_fetch.fetch_head"]
reason = "held still while the fetch request is high, and taken by the ring domain after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.fetch_data"]
reason = "held still while the acknowledge is high, and taken by the core after its synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.release_stage"]
reason = "the core reset's release synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.release_stage"]
reason = "the ring reset's release synchronizer"

[[crossing]]
scheme = "reset"
from = ["tap_trst_n"]
to = ["u_tap.u_busy_sync.meta", "u_tap.u_busy_sync.q", "u_tap.u_done_sync.meta", "u_tap.u_done_sync.q"]
reason = "the TAP's status synchronizers clear on TAP reset"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
to = ["u_tap.bist_request", "u_tap.instruction", "u_tap.state", "u_tap.tdo"]
reason = "IEEE 1149.1 resets the TAP asynchronously from TRST while TCK may be stopped; the bench's bist run pulses tap_trst_n with TCK stopped and reads IDCODE at once"

# Memory power. The kit's memory is a stand-in whose Liberty charges 2.69 mW of internal power in
# every clock cycle, active or not, so each memory counts about 2.83 mW in the workload. The
# specification takes 3 mW for each memory while it is active: the Q memories' enable (ce_in) is
# high in 31.8% of the cycles (0.95 mW) and the dO memories' in 15.9% (0.48 mW). power.macro_mw
# can only add to Liberty's figure (the check refuses a value below zero), so none is set, and
# the memories count more than the specification's model. The slices count their own run's
# power, whose memories are taken the same way.

# Release 1.2 against release 1.1's whole sign-off (runs/26): the top's own logic power 10% lower
# than its 10.107 mW, and its cell area with the spare groups 5% lower than its 6,104.6 um2.
# Slack between registers is held by the flat timing, since borrowing through the scan entry
# latches keeps the check's setup slack at zero.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 9.096

[[goal]]
figure = "cell_area_um2"
max = 5799.4
