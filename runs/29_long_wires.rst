Release 1.2: long wires and scan entry hold at the top
=====================================================

This record follows runs/28. Release 1.2's engine build (commit c9de468) failed the sign-off's
``electrical`` check with 3 pins over the slew limit at SS, and flat timing read hold at FF
0.8 ps short at the scan entry latches. Both were mended in the engine's recovery stage
(``flow/attn_engine/eco.tcl``, commit 64aedda). The slice did not change. Builds ran at
``THREADS=8``; the engine was rebuilt from its routed database of run 28, which 64aedda does not
change.

Slew on long wires
------------------

The three pins of run 28 each end a two-pin net of about 180 um. Reading the engine's final
database once with the flow's extraction and once with the sign-off's (its ``parasitics`` folder,
same constraints, SS) showed where the two part:

=============================================  =========  =========  =====  ======  ==========
load pin                                       flow (ps)  sign-off   ratio  wire    driver
                                                          (ps)              (um)
=============================================  =========  =========  =====  ======  ==========
``load_slew8998/A``                            279.1      323.1      1.16   178     BUFx2
``load_slew9001/A``                            258.1      322.0      1.25   180     BUFx3
``u_qdo_store.write_data[1][83]$_DFF_P_/D``    231.9      321.5      1.39   182     BUFx4f
``load_slew12835/A``                           184        280        1.52   180     BUFx4f
=============================================  =========  =========  =====  ======  ==========

Every pin with a ratio over 1.1 sat on a wire of 173 to 187 um with one load: the bus into
``u_qdo_store``'s write registers and the repeaters that cross the memories of the east column,
where no cell can stand. On short nets with many loads the sign-off read 2% less than the flow.
The design-rule repair before the last routing works to the flow's reading with 8% in hand, which
does not cover a ratio of 1.5.

**Build G (trial).** A step after that repair gave the driver of each wire of 100 um or more the
next larger drive of its function and Vt, up to four steps, while a load read over 174 ps
(320 ps / 1.84, the largest ratio of runs/22). It took 331 steps and left 33 nets over 174 ps.
The sign-off's ``electrical`` check on that build (``--only electrical``) read 402 ps at
``u_qdo_store.write_data[1][81]$_DFF_P_/D`` and 376 ps at ``load_slew8999/A``, worse than run 28.
Its driver, ``load_slew9469``, was a BUFx10 after routing and a BUFx3 after recovery. On the
wires that the growing step read (the recovery's first routing) the net had 22.5 fF and its load
169 ps, under the step's limit; the last routing, which rerouted the net when its neighbours
moved, gave it 45.6 fF and 319 ps. The downsizing, not the repair, had left these drivers too
weak for what the last routing can do to their coupling.

**Build H (commit 64aedda).** Drivers of wires of 100 um or more now keep their masters through
the recovery (828 cells, kept with the cells that the recovery does not judge), and the growing
step stays for the drivers that the repairs add or change (129 steps). After the last routing
the step reads the final wires without changing them: 15 nets read over 174 ps in the flow, the
worst 242 ps. The sign-off's check on build H::

    PASS  electrical   25 of 25 items passed, 1058 s

The worst slew at SS in every mode is 0.280 ns at ``_22667_/B1``, on a short net of 38 loads,
with 40 ps to the limit. Keeping the long-wire drivers costs 21.4 um2 against build G.

Scan entry hold in flat timing
------------------------------

Flat timing reads the engine with the slices' netlists and parasitics. The ports' input delays
count from the register nearest the mean clock arrival, which flat timing finds inside
``u_slice2`` and clocks through the slice's own tree, so the top's inputs read hold worse there
than in the top's timing with the slice's view (``scan_in[10]`` in shift mode at FF: 4.2 ps in
the top's timing, -0.8 ps flat). The recovery's hold repair keeps 3 ps, which left nothing for
that difference at the scan entry latches.

In the recovery's hold repair, each mode now counts ``scan_in`` 8 ps earlier (its minimum input
delay is set to -8 ps against the same reference) before the repair, which added 9 hold cells in
front of the scan entry latches (hold strings ending at a lockup latch: 46 strings of 71 cells,
62 cells in run 28). The latches borrow the added delay, and the paths from them into the slices'
scan inputs keep 42.8 ps or more at SS in func mode. Flat timing on build H::

    mode     corner  WNS (ps)    TNS (ps) hold (ps)
    func     ss          -0.0         0.0      16.0
    func     ff          -0.0         0.0       0.2
    shift    ff         603.6         0.0       0.2

It passes in every mode. The five worst hold paths in the report, 0.2 to 0.6 ps, run from
``ld_data`` inputs into ``u_load_unit.beat_data`` registers, whose input delays count from the
same register and have no guard (the report lists five paths a group, so more may lie under
1 ps). They meet the target, but with less margin than any other path at the top.

Build H's figures
-----------------

The project's build of commit 64aedda, engine final reports, spares apart:

==============================  ==========  ==========
figure                          run 28 (F)  run 29 (H)
==============================  ==========  ==========
cells                           34,045      34,043
cell area (um2)                 5,610.5     5,642.3
change from release 1.1         -5.8%       -5.3%
SLVT share                      16.1%       16.6%
hold cells                      3,462       3,471
reg-to-reg setup at SS          32.1 ps     32.0 ps
shift setup at SS               119.9 ps    119.8 ps
hold at FF, top's timing        3.4 ps      3.4 ps
hold at FF, flat                -0.8 ps     0.2 ps
flat skew at SS (slice / top)   30.0 / 70.5 30.0 / 69.8
==============================  ==========  ==========

The cell area with spares is 5,784.7 um2, under the goal of 5,799.4. ``make cell-growth`` gives
35,240 cells and 5,784.7 um2 at ``final``, with 96.4 um2 of resized cells (run 28: 96.1) and
466.2 um2 of wire repeaters (460.5).

Setup at SS in func mode (``scripts/slack_profile.tcl``): no endpoint under 0 ps, 43 under
25 ps (the 40 scan entry latches, which borrow, and three lockup latch paths), 466 under 50 ps
and 1,171 under 100 ps. The worst paths out of a memory keep 309.1 ps and those into one
34.8 ps, 191 and 7.8 ps over the memory margins of 118 and 27 ps (estimates, as in runs/28).

Clean clone of commit 64aedda
-----------------------------

A clean clone of commit 64aedda ran ``make signoff THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_ARGS=--record`` with an empty ``build/``. Its build equalled the project's build of that
commit in the engine's final cell and timing reports and in both levels' final DEFs. The slice passed as in runs/28::

    PASS  goals        4 of 4 items passed
    SIGNOFF PASS attn_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record

The engine passed every check but one::

    PASS  electrical   25 of 25 items passed, 2286 s
    PASS  slack        87 of 87 items passed, 2292 s
    PASS  drc          3 of 3 items passed, 5393 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    ERROR rtl          0 of 1 items passed, 108 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2;
            read_verilog: yosys exited with 1: rtl/attn_pkg.sv:68: ERROR: syntax error, ...
    SIGNOFF FAIL attn_engine (not signed off): 27 passed; failed: rtl; not applicable: lock,
    frozen, antenna, rebuilt, faults, record

The ``rtl`` check compares the final netlist with the RTL, which it reads with two readers. The
second cannot parse the package's functions at either level (the slice passes on the first).
The first left two memories unmapped: the lane registers of ``u_grad_pack`` and ``u_reduce``,
which release 1.2's clock gates (commit 340aaef) put under sixteen gated clocks while they stayed
one array, so that the reader saw one memory with sixteen write clocks and could not turn it
into flops. Release 1.1 wrote each array under one clock, and its engine passed ``rtl``. The
engine's run of c9de468 in runs/28 had reached the check too, and its folder holds the same
empty reading; runs/28 lists the checks that passed and leaves ``rtl`` out, but did not name it
as failed, since that run's result was not read in full before it was stopped.

The engine's figures in that run, the sign-off's reading: setup 0.0 ps at SS (the scan entry
latches borrow; shift 145.1 ps), hold 3.3 ps at FF, worst slew 0.280 ns, drop 1.44% (its
``ir_drop_pct``), logic power 7.991 mW against release 1.1's 10.107 (-20.9%), total power
161.204 mW with the slices and memories, cell area with spares 5,784.7 um2. Its own checks
passed: floorplan, scan chains, hold cells (3.89%), SLVT (16.6%), flat timing (hold 0.2 ps),
flat skew (69.8 ps at SS), the drop at 1.25 times (1.659% / 1.431%) and the scan-shift netlist
simulation (40 chains, 3,200 bits, no error) and the BIST netlist simulation (84 link beats
and 3 ring packets, no error, 55,951 cycles) passed; ``make signoff`` ended with
``sign-off steps that failed: signoff-engine``.

``runs/signoff.csv`` holds this run's figures of both levels (``--record``).

The RTL fix (build I, trial)
----------------------------

Commit 7257b77 gave each lane register of ``grad_pack`` and ``reduce`` its own generate block,
with the array kept as the wires that read them. The function is unchanged. The sign-off's
first reader, run by hand on that RTL with the check's own steps up to the memory mapping, left
no memory unmapped (before: ``u_grad_pack.lane`` and then ``u_reduce.lane``, "write clock 1 is
incompatible with other clocks").

The new netlist (19,008 cells against 19,000) gave a new placement, and the engine's
global-route stage stopped::

    Error: groute.tcl, 34 timing after global routing is -1221.4 ps setup, 3.6 ps hold, below -20 ps

On the first global routes the stage read -337.7 ps (release build: -134.7 ps), with an
overflow of 635 left by the incremental routing (437). Its hold repair ran first, and the setup
repair that followed reached +15.8 ps but was taken back because it cost hold slack (RSZ-9930).
That left -1,201.9 ps on the path from ``u_cfg_fetch.pass_bias[6]`` to ``u_slice0/cfg_bias[6]``,
whose wire runs through about 30 buffers, many of them the kit's slow ``HB1xp67``. Why this
placement gave such a path was not traced. The sign-off's
``rtl`` check, run alone on that build's placed netlist (a scratch copy of the engine's
configuration with ``place.def`` as its DEF, in the scratch clone only) passed::

    PASS  rtl          7 of 7 items passed, 146 s
            note: not a full proof: 24 of 30411 compare points rest on 20000 random cycles ...

so the fix serves the reader; the routed layout still has to be made. Commit b8f55eb
reverts 7257b77, so main builds release 1.2's layout of 64aedda again. The fix of the RTL waits
for a layout of the new netlist, which was not attempted in this session: a build and the
engine's sign-off take about two hours together, more than was left before landing.

Power
-----

The engine's sign-off power at its workload at TT, the clean clone of 64aedda; release 1.1's
from runs/26. The macro figure counts the four slices at their own run's power (35.47 mW each)
and the top's four memories, so the logic figure is the top's own. Estimates, as in runs/28.

===============  ==========  ==========
figure (mW)      top 1.1     top 1.2
===============  ==========  ==========
total            172.100     161.204
internal         16.921      15.316
switching        3.822       3.339
leakage          0.694       0.664
clock            2.721       2.502
sequential       4.378       2.972
combinational    3.008       2.516
macro            161.993     153.214
logic            10.107      7.991
change                       -20.9%
===============  ==========  ==========

The logic goal is 9.096 mW. ``scripts/power_breakdown.py`` by cell kind (mW, cells in brackets):

===========================  ================  ================
kind                         top 1.1           top 1.2
===========================  ================  ================
memories                     11.330 (4)        11.328 (4)
flops on the free clock      3.831 (3,408)     2.222 (2,112)
flops behind a clock gate    0.398 (5,645)     0.604 (6,941)
clock buffers                2.698 (569)       2.430 (747)
synthesized logic            0.422 (11,369)    0.321 (9,610)
repair buffers and gates     0.954 (4,931)     0.869 (4,892)
wire repeaters               1.590 (4,753)     1.292 (5,141)
lockup latches               0.149 (231)       0.146 (223)
hold buffers                 0.018 (3,935)     0.016 (3,471)
port buffers                 0.025 (860)       0.019 (842)
clock gates                  0.023 (20)        0.072 (57)
===========================  ================  ================

By unit, the largest register figures at the top (mW): ``u_reduce`` 0.995, ``u_load_unit``
0.394, ``u_qdo_store`` 0.383, ``u_collar_bus`` 0.325, ``u_grad_pack`` 0.311; the largest logic
figure is ``u_load_unit``'s 0.540. The delay lines of ``u_reduce`` (420 flops, 0.514 mW) and
``u_grad_pack`` (192 flops, 0.244 mW) clock every cycle and are the largest register groups.

Open
----

- The engine's ``rtl`` check (above). Its fix stands in commit 7257b77, reverted in b8f55eb; the
  engine's layout of that netlist failed global routing and was not debugged.
- Flat hold at the top keeps 0.2 ps on ``ld_data`` inputs, whose input delays have no guard.
- 15 long nets still read over 174 ps of slew in the flow after the last routing (worst 242 ps);
  the sign-off reads every pin within 280 ps, but the step that grows their drivers reads the
  wires before the last routing, which can change them.
- The engine's sign-off on the clean clone ran the checks of one build only: no run repeated it
  with another seed.
