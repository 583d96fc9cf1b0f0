Release 1.2 recovery runs
=========================

This record gives the runs of release 1.2's power and area recovery so far, failed ones
included, against the baseline of runs/26. The flow is that of commit 2cea42d (the recovery stage
``flow/NAME/eco.tcl`` with ``flow/recovery.tcl``) on the RTL of commit 340aaef. Builds ran at
``THREADS=8`` on an empty ``build/``. The items under "Open" were taken up in runs/28, which
carries the recovery to the release.

Steps and their causes
----------------------

=========================================  ==============================================  ==========
step                                       cause in the baseline (runs/26)                 level
=========================================  ==============================================  ==========
clock gates on registers that seldom       "flops on the free clock" and "enable" rows:    both (RTL,
load (RTL, commit 340aaef): the memory     ``data_q`` 0.678 mW, ``func_read_data``         340aaef)
collars' read registers, ``data_q`` above  1.27 mW, ``u_link_tx.me_data`` 0.339 mW,
the group bits, ``u_link_tx``'s output,    ``u_grad_pack.lane`` 0.300, ``u_reduce.lane``
the lanes of ``u_reduce`` and              0.297
``u_grad_pack``
scan runs restitched in clock-leaf order   hold strings: 4,399 of 5,604 slice strings end  slice
after the slice's tree                     at a scan SI, launch and capture on the same
                                           leaf in 4 of them
Vt, then drive, recovery on the routed     100 ps histogram: 482 slice endpoints and 158   both
database above a 30 ps guard band, with    top endpoints lie within 100 ps, the rest has
the memories' delay at 1.64 times typical  more; the memory paths keep 595.6 / 131.8 ps
                                           (slice) and 518.0 / 101.4 ps (top)
surplus hold cells off at the top          this build's hold strings: 638 strings (1,404   top
                                           cells) end at a flop's D and would keep 10 ps
                                           or more without their cells
=========================================  ==============================================  ==========

The guard band: the slice kept 32.5 ps between registers in release 1.1 and may give up 5 ps, so
every path keeps 30 ps of setup at SS during recovery. The memories have a typical view only, and
the kit's cells slow by 1.42 to 1.56 times from TT to SS, so during recovery the memory's
clock-to-output is timed at 1.64 times its typical delay (1.56 times the cells' late derate of
1.05), 118 ps over the sign-off's 1.10. The memory's setup time would grow by at most 27 ps, which
the 30 ps covers. The margin is an estimate that rests on the kit's standard cells, not on a slow
view of the memory.

Runs
----

**Tool-based recovery (failed, earlier session).** The layout tool's own power recovery on the
routed database took back all or none of its changes between runs, stopped with a resizer
warning, broke the top's ``rst_n`` removal path (-132 ps) and shift hold (-58 ps). It was
replaced by the project's own procedures in ``flow/recovery.tcl``.

**Slice, recovery stage.** The stage moved 4,305 cells to a slower Vt and 1,191 to a smaller
drive, took back 27 at once and 586 more after reading the new wires in each mode; 3,720 Vt moves
and 1,190 downsized cells stand. Final timing (``build/attn_slice/reports/final_timing.txt``):
register-to-register setup at SS 30.4 ps in func, capture and bist (baseline 32.5), hold at FF
12.6 ps in every mode, shift setup 3,631.4 ps. Final report: 32,956 cells and 5,779.9 um2 spares
apart (baseline 6,169.0, -6.3%), utilization 52.8%, SLVT 10.1%.

The slice's whole sign-off on that build: ``SIGNOFF FAIL attn_slice: 27 passed; failed:
electrical, record``. Goals passed (4 of 4): power 35.471 mW, logic power 12.88 mW against
15.070 (-14.5%), cell area with spares 5,879.4 um2 against 6,261.7, setup slack 32.2 ps, hold
12.0 ps. Electrical failed: 607 pins over the 0.32 ns slew limit at SS in every mode, worst
``u_value_accum.term_sign_q[0]`` D at 0.437 ns. The recovery checks each change against setup
slack only, and its downsizing leaves weak drivers on long nets. Record failed because the
figures moved from release 1.1's row and no release 1.2 row is recorded yet.

**Slice, with design-rule repair.** The stage now runs the layout tool's design-rule repair on
the extracted wires before its last routing: 26 slew violations in the flow's reading, 23 cells
resized and 12 buffers inserted. Final timing is unchanged (30.4 ps between registers at SS,
12.6 ps hold at FF); cell area 5,780.9 um2 spares apart. ``signoff run signoff/attn_slice.toml
--only electrical`` in a folder of its own: ``PASS electrical 25 of 25``. The engine's run 3
below was built on the slice before this change.

**Engine, run 1 (recovery without hold removal).** 2,819 Vt moves and 1,845 downsized cells
stand. Final timing: register-to-register setup at SS 26.6 ps (baseline 17.3), hold at FF 3.4 ps,
shift 666.0 ps. Cell area 5,738.5 um2 spares apart against 5,957.7 (-3.7%, the goal is -5%).
Hold cells at the top were 5,800 (375.5 um2), against 3,935 in release 1.1.

**Engine, run 2 (hold removal, first form, failed).** 3,250 hold cells taken off, 1,682 put back
by the hold repair after routing. Cell area 5,659.4 um2 (-5.0%), but hold at FF in shift mode
-33.4 ps on the crossing from ``u_cfg_regs.fetch_acknowledge`` (ring_clk) to
``u_cfg_fetch.u_acknowledge_sync.meta`` (clk). Cause: the removal judged each string on its own,
and a path through two strings in series lost both; shift mode, which alone times that crossing
for hold, was not among the repair's modes.

**Engine, run 3 (hold removal, second form).** Only strings whose loads are all flop or memory
data pins are taken, so no path runs through two, and the hold repair after routing reads shift
mode too. 2,738 hold cells were taken off 2,698 strings; the hold repair after routing then put
1,475 back (1,264, 158, 20 and 33 in the flow, capture, func and shift rounds), so the
surplus estimate with a 10 ps guard was too hopeful for about half of them. 2,842 Vt moves and
1,902 downsized cells stand. Final timing: register-to-register setup at SS 22.0 ps in func,
capture and bist (baseline 17.3, goal at least 12.3), hold at FF 4.9 ps in every mode, shift
657.4 ps at SS. Final report: 34,928 cells, cell area 5,676.1 um2 spares apart against 5,957.7
(-4.7%, 16.3 um2 short of the 5% goal), hold cells 4,537 (314.4 um2), SLVT 16.0%. No sign-off
check has run on this database.

The hold repair's own message explains part of the surplus: it pads endpoints that "meet hold too
narrowly for coupling and variation" (313 and 113 endpoints in run 2's two repair rounds). We did
not trace which stage's padding left the 1,404 surplus cells of the baseline build.

Power
-----

The slice's figures are from its whole sign-off run above. The engine's are from ``signoff run
signoff/attn_engine.toml --only power`` on run 3's database in a folder of its own: without the
slice's sign-off beside it, that run counts the slices at nothing, so its total and macro figures
hold the top's own cells and its four memories only, and its logic figure is the top's own, as in
the baseline. Power is in mW at the sign-off's workload at TT; it rests on the memory's typical
view and is an estimate.

===============  ===============  ===============  ===============  ===============
figure           slice, 1.1       slice, 1.2       top, 1.1         top, 1.2 run 3
===============  ===============  ===============  ===============  ===============
internal         31.194           29.439           16.921 (1)       15.399
switching        5.367            4.933            3.822 (1)        3.409
leakage          1.105            1.100            0.694 (1)        0.661
clock            2.548            2.175            2.721            2.579
sequential       7.898            6.344            4.378            3.052
combinational    4.625            4.362            3.008            2.512
logic            15.070           12.880 (-14.5%)  10.107           8.142 (-19.4%)
===============  ===============  ===============  ===============  ===============

(1) the baseline engine's internal, switching and leakage figures include the four slices and are
not comparable with the top-only figures of run 3.

Open
----

- The whole slice sign-off has not been run again after the design-rule repair.
- No whole engine sign-off, flat timing or own check has run on the recovered engine, and its
  area is 16.3 um2 short of the goal.
- The clean-checkout ``make signoff``, the release 1.2 row of the run record, and the
  before-and-after tables by unit are not made.
