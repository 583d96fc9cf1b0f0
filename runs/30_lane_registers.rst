Release 1.2: the lane-register RTL fix laid out
===============================================

This record follows runs/29. The engine's sign-off failed only its ``rtl`` check, on the lane
arrays of ``u_grad_pack`` and ``u_reduce``, and the RTL fix (commit 7257b77, one generate block
per lane register) gave a layout whose global-route stage stopped at -1,221.4 ps setup (build I).
That fix is applied again (commit 201183f). The global-route failure was traced to the layout's
own constraints (commit da85481). The new layout then showed a hold miss in flat timing
(commit 1329a3f), a slew miss on a long wire (commit 22638c4) and a hold miss in the sign-off
(commit 32d9a15), each mended in the engine's recovery stage. The slice did not change. Builds
ran at ``THREADS=8``.

Build I: why the setup repair was taken back
--------------------------------------------

The stage ``flow/attn_engine/groute.tcl`` runs the design-rule repair, then setup repair, then
hold repair. The design-rule repair's wire-limit buffers took the first setup figure from
-337.7 ps to -1,202.0 ps, as they do in every build (release build: -134.7 to -1,491.6 ps), and
the setup repair wins that back. In build I the setup repair reached +15.8 ps, but hold repair
inside it could not mend one end, which then missed hold by more than before the repair, so the
tool took the whole repair back (RSZ-9930, "it cost hold slack") and left the stage at -1,201.9
ps. Reading build I's clock-tree database after a global route, with the layout's own
constraints at FF:

* ``scan_lockup_113`` (a lockup latch on ring_clk) into the scan input of
  ``u_link_tx.g_entry[13].stored[44]``: -52.9 ps. The latch's clock arrives at 47 ps and the
  flop's at 315 ps. The layout's own mode runs ring_clk at four core periods, so the latch opens
  on a falling edge that meets a rising clk edge, and the hold check is at zero cycles. In shift,
  where both clocks run in phase, the same hop has half a shift cycle.
* ``rst_n`` into ``u_bist_ctrl.state[1]`` through the scan-mode reset bypass: -31.6 ps, and
  -47.9 ps after the setup repair's sizing. In the layout's own mode ``rst_n`` arrived at 0 ps,
  against about 270 ps of tree latency at FF, so every bypass path asked for that much padding.
  Hold cells stood on the reset net after the bypass, which the synchronizer's output shares:
  the setup path from ``u_core_reset.release_stage[1]`` to the same flop ran through two of them
  and read -6.4 ps. Hold repair could not pad the one path without breaking the other.

No mode of the sign-off has either check. Shift times the lockup hop with its half cycle, and
times ``rst_n`` from the mean clock arrival (its minimum input delay counts from there); func
and bist hold ``scan_mode`` low, which closes the bypass, and capture holds ``rst_n``.

Trials on build I's clock-tree database, global-route stage alone (40 s each):

* The lockup hop's hold edge one core period back (``set_multicycle_path -hold -end 1
  -fall_from ring_clk -to clk``, layout's own mode only): the first hold figure went from -52.9
  to -40.3 ps, and the repair was still taken back, now at ``u_bist_ctrl.state[1]``.
* ``rst_n``'s minimum input delay at the mean clock arrival with the maximum left at 0 ps: the
  layout tool swaps a minimum that lies over the maximum (STA-3438), and with ``-add_delay`` both
  entries served both bounds, so this cannot be written. ``rst_n`` now arrives at the mean clock
  arrival for both bounds, as in shift, and its setup beyond the synchronizer is left out in the
  layout's own mode, since no sign-off mode times it at 1 GHz (``constraints/attn_engine.sdc``).
  Its removal check at the synchronizer keeps the 1,000 ps crossing bound.

Build J (commit da85481)
------------------------

With both changes the whole engine was rebuilt from placement:

===========================  ======================  ======================
stage                        build I (7257b77)       build J (da85481)
===========================  ======================  ======================
global route, first read     -337.7 ps, hold -52.9   -180.8 ps, hold -44.3
setup repair                 taken back              kept
global route, end            -1,221.4 ps             -0.0 ps, hold -3.2 ps
overflow after incremental   635                     429
===========================  ======================  ======================

The first setup figure at global route is the bypass path into ``u_collar_bus`` in build I
(-337.7 ps), which is no longer timed. Detailed routing ended at 0.0 ps setup and 3.2 ps hold in
the flow. The sign-off's ``rtl`` and ``electrical`` checks, run alone on build J
(``--only rtl,electrical``, a scratch folder)::

    PASS  rtl          7 of 7 items passed, 195 s
            note: not a full proof: 24 of 30433 compare points rest on 20000 random cycles ...
    PASS  electrical   25 of 25 items passed, 1223 s

The worst slew at SS was 0.3180 ns at ``load_slew9432/A``, 2 ps under the limit. That pin ends a
178 um wire driven by a BUFx3, which the flow read at 174 ps or less before the last routing and
at 247 ps after it. Flat timing (``make flat-timing``) failed::

    func     ff          -0.0         0.0      -0.7

at ``ld_data[244]`` into ``u_load_unit.beat_data[244]``, the path that runs/29 had named as the
thinnest at 0.2 ps. The ports' input delays count from a register inside ``u_slice2``, which flat
timing clocks through the slice's own tree.

Build K (commit 1329a3f)
------------------------

The recovery stage's 8 ps hold guard on ``scan_in`` now covers every input on the core clock:
``ld_valid``, ``ld_data``, ``ld_kind``, ``ld_index`` and ``me_credit`` (``input_hold_guard`` in
``flow/attn_engine/eco.tcl``). The engine was rebuilt from its recovery stage. Flat timing::

    mode     corner  WNS (ps)    TNS (ps) hold (ps)
    func     ss          -0.0         0.0      14.1
    func     ff          -0.0         0.0       2.1
    shift    ss         144.6         0.0      14.1
    shift    ff         611.3         0.0       2.1

and the flat skew at SS is 73.7 ps at the top (limit 100) and 30.0 ps in each slice (limit 80).
The top's own final timing:

===================  =========  =========  =========  ============
mode                 setup SS   hold SS    hold FF    reg-to-reg SS
===================  =========  =========  =========  ============
func, capture, bist  -0.0       16.5       3.5        32.0
shift                144.6      16.5       3.5        144.6
===================  =========  =========  =========  ============

The -0.0 ps is time borrowed through the scan entry latches, as before.

Cells and area by origin (``make cell-growth LEVEL=attn_engine``), final stage, spares in
"other":

==============  ==================  ==================
origin          run 29 (64aedda)    build K (1329a3f)
==============  ==================  ==================
synthesized     17,935 / 4,194.0    17,909 / 4,190.0
resized         825 / 96.4          859 / 90.0
hold            3,471 / 219.3       2,571 / 169.5
wire repeaters  5,141 / 466.2       4,827 / 450.7
repair          4,891 / 439.1       4,455 / 415.2
clock           747 / 134.3         674 / 132.5
port            842 / 52.4          848 / 52.3
total           35,240 / 5,784.7    33,569 / 5,687.5
==============  ==================  ==================

(cells / um2). The final report: 32,334 cells and 5,540.6 um2 spares apart (run 29: 34,043 and
5,642.3), -7.0% against release 1.1's 5,957.7; SLVT 16.3%; 2,571 hold cells, 3.06% of the cell
area (run 29: 3.89%). By where each string of hold cells ends (``scripts/hold_strings.tcl``,
layout's own mode at FF, current constraints on both builds):

==============  ====================  ====================
string end      run 29, cells         build K, cells
==============  ====================  ====================
flop D          1,570 (578 strings)   954 (719 strings)
scan input      1,240                 1,203
other pins      478                   214
lockup latch    71                    67
memory          23                    44
branches        89                    87
output port     0                     2
==============  ====================  ====================

The strings into data pins got shorter and those into other pins (the reset pins among them)
fewer, which fits the bypass padding of ``rst_n`` going; which string served which path was not
traced.

Setup at SS in func and bist (``scripts/slack_profile.tcl``): no endpoint under 0 ps, 41 under
25 ps (the 40 scan entry latches, which borrow, and one lockup latch), 474 under 50 ps and 1,176
under 100 ps (run 29: 43, 466, 1,171). The worst paths out of a memory keep 521.0 ps and those
into one 42.0 ps, 403.0 and 15.0 ps over the memory margins of 118 and 27 ps (estimates, as in
runs/28).

The recovery stage's step that grows drivers of long wires left 39 nets over 174 ps before the
last routing, and read 49 after it (worst 250.0 ps on ``net25517``); run 29 read 15.

The sign-off's ``electrical`` check alone on build K (``--only electrical``, a scratch folder)
failed::

    fail slew/bist/SS: 1 pins over; worst load_slew9431/A 0.3251 ns (at most 0.32)

The pin ends ``net17353``, a wire of 175 um with one load, driven by a BUFx3 at RVT. Read with
the flow's extraction and the sign-off's on build K's final database (SS, func):

=====================  ================  ===============  ===============  ======
load pin               before the last   after it (flow)  sign-off         wire
                       routing (flow)                                      (um)
=====================  ================  ===============  ===============  ======
``load_slew9431/A``    147.9 ps          240.4 ps         325.2 ps         175
``load_slew9432/A``    165.8 ps          247.3 ps         316.7 ps         178
``load_slew9425/A``    150.3 ps          250.7 ps         278.4 ps         182
``load_slew9428/A``    152.3 ps          215.3 ps         293.9 ps         174
=====================  ================  ===============  ===============  ======

The last routing rerouted ``net17353`` and its capacitance rose from 22.3 to 37.3 fF (the
flow's SPEF), the same effect as in run 29. Before it every one of these wires read under the
growing step's 174 ps, so their drivers were never grown, and in build J the same pin read
0.3180 ns, 2 ps under the limit.

Build L (commit 22638c4)
------------------------

After the last routing and the Vt restore, the recovery stage now moves the driver of every wire
of 100 um or more whose loads still read over 174 ps to SLVT (``speed_long_wire_drivers``). A
threshold flavour keeps the cell's footprint and pins, so the wires stay as routed. It moved 16
drivers; the flow then read the four pins above at 187.6, 196.3, 198.0 and 173.3 ps, and 43 nets
over 174 ps (worst 269.2 ps on ``net5023``, whose driver is already at SLVT). Since the wires
did not change, the sign-off's SS parasitics of build K apply to build L: read with them, the
worst input slew is 288.1 ps at ``_22667_/B1``, the net of 38 loads that run 29 named, and no
long wire's pin is above it. The final timing, flat timing (hold 2.1 ps at FF), flat skew, hold
cells (2,571, 3.06%) and cell area (5,540.6 um2) are those of build K; SLVT is 16.3%.

Clean clone of commit 22638c4
-----------------------------

A clean clone of commit 22638c4 ran ``make signoff THREADS=8 SIGNOFF_JOBS=13
SIGNOFF_ARGS=--record`` with an empty ``build/``. Its final DEFs of both levels equalled those of
build L. The slice passed as before::

    SIGNOFF PASS attn_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record

The engine passed ``rtl`` (7 of 7), ``electrical``, ``drc``, ``levels``, ``goals``, ``mutants``,
``power`` and ``ir`` among 27 checks, and failed one::

    FAIL  slack        83 of 87 items passed, 1976 s
            fail hold/func/FF: -0.001512 ns (at least 0), u_load_unit.beat_data[403]$_DFF_P_/QN
            to u_load_unit.rb_upper[339]$_DFF_P_/D; 5 of 21153 endpoints miss, by 0.00424 ns in all
    SIGNOFF FAIL attn_engine (not signed off): 27 passed; failed: slack

The same five ends missed in every mode at FF: three ``u_load_unit.rb_upper`` registers and two
``u_reduce.g_bus[1].u_delay`` stages, at -1.50 to -0.05 ps. The run was stopped after the
engine's sign-off, before the own checks.

The flow's timing read these ends at 3.5 to 8.9 ps. Read in the layout tool with the sign-off's
FF parasitics, the same five ends gave the sign-off's figures to the hundredth of a ps, so the
difference is in the extraction. Over the 9,431 ends that both list within 30 ps at FF in func,
the sign-off read a median of 0.6 ps less hold than the flow, and most on the data paths into
``u_load_unit.rb_upper`` (201 ends, mean 8.4 ps less, at most 12.9). On ``rb_upper[339]`` the
launching clock (through ``u_load_unit.u_input_gate``) read 3.7 ps later in the sign-off and the
capturing clock (through ``u_upper_gate``, behind a longer trunk) 10.0 ps later, most of it on
the trunk's wires between ``clkbuf_2_0_0_clk`` and ``clkbuf_leaf_8_clk``. The scan paths into the
same registers, launched in the same branch, differed by 0.7 ps on average. The flow's 3 ps hold
margin covers the median difference, not these trunks.

Build M (commit 32d9a15)
------------------------

The recovery stage's last hold repair now keeps 12 ps (``signoff_hold_margin``). With each end
raised to 12 ps in the flow, and the sign-off's reading raised by the same amount, the lowest of
the measured ends would read 2.3 ps. The engine was rebuilt from its recovery stage:

===========================  ==============  ==============
figure (top, final)          build L         build M
===========================  ==============  ==============
hold at FF, flow             3.5 ps          11.4 ps
hold at SS, flow             16.5 ps         31.4 ps
reg-to-reg setup at SS       32.0 ps         32.1 ps
shift setup at SS            144.6 ps        143.1 ps
cells, spares apart          32,334          33,096
cell area, spares apart      5,540.6 um2     5,596.3 um2
cell area with spares        5,687.5 um2     5,743.2 um2
long-wire drivers to SLVT    16              11
nets over 174 ps, flow       43              41
===========================  ==============  ==============

The cell area spares apart is 6.1% under release 1.1's 5,957.7 um2, and with spares under the
goal of 5,799.4.

Checks of build M
-----------------

Build M ran in a clone of commit 32d9a15 whose ``build/`` started from build L's folders of both
levels (the clean clone's slice, and the engine up to its routed database, which 32d9a15 does not
change; each stage's stamp hashes its inputs, and make redid the engine from its recovery stage
on). This is not one ``make signoff`` from a clean checkout: the slice's sign-off is the clean
clone's of 22638c4, whose slice inputs 32d9a15 does not change.

Own checks (``make -k check-floorplan check-scan-final-slice check-scan-final-engine
check-cells-slice check-cells-engine flat-timing ir-slice ir-engine scan-shift-sim
bist-netlist-sim THREADS=4``), all passed:

* floorplan and memory supply pins; scan chains of both levels (40 chains of 1,169 to 1,170 flops
  at the top, no hop over 25 um between flops);
* hold cells 2.21% (slice) and 4.02% (top, 3,333 cells); SLVT 10.1% and 16.2%;
* flat timing: setup -0.0 ps (the scan entry latches borrow), hold 31.4 ps at SS and 10.7 ps at
  FF in every mode, shift setup 143.1 ps; flat skew at SS 73.8 ps at the top, 30.0 ps in each
  slice;
* drop at 1.25 times the load: slice 0.297% / 0.305%, top 1.659% / 1.744% (VDD / VSS; the top's
  VSS worst at the bist load, at the east column's row ends);
* scan shift netlist simulation: 40 chains, 3,200 bits, 0 errors; BIST netlist simulation: 84
  link beats and 3 ring packets, 0 errors, 55,951 cycles.

``make handoff`` and ``make check-views`` passed on the project's build, which holds build M.
Setup at SS in func (``scripts/slack_profile.tcl``): none under 0 ps, 42 under 25 ps, 463 under
50 ps, 1,165 under 100 ps; memory paths 520.8 ps out and 41.9 ps in.

The engine's sign-off, ``make signoff-engine SIGNOFF_JOBS=11 SIGNOFF_ARGS=--record``::

    PASS  electrical   25 of 25 items passed, 2385 s
    PASS  slack        87 of 87 items passed, 2391 s
    PASS  drc          3 of 3 items passed, 3907 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail attn_slice: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL attn_engine (not signed off): 27 passed; failed: levels

Make had streamed the slice's GDS again in this clone, since the copied files were older than the
clone's sources. The new file differs from the one that the clean clone's slice sign-off judged
in 1,350 bytes, all in the GDS date records; the DEF, netlist, abstract and timing models are the
same files. Without a judged slice the power check counted the slices at nothing: total 19.35 mW,
macros 11.33 mW (the four memories), and the drop 0.72% / 0.68%. The logic figure, 8.018 mW,
does not depend on it. The other figures: hold at FF 3.5 ps on
``u_load_unit.beat_data[478]`` to ``rb_upper[414]`` (the five ends that missed in the clean
clone keep 15.8 to 29.1 ps, read with this run's FF parasitics), hold at SS 30.2 ps, setup 0.0 ps (the scan entry latches), shift 177.4 ps at SS;
worst slew 0.302 ns at ``rebuffer5206/A``; mutants 27 of 30 and 20 of 20.

A second run of the engine's sign-off (``signoff run signoff/attn_engine.toml -j 14
--record``), with the slice GDS file of the clean clone put back in the clone's ``build/``, the
one that the clean clone's slice sign-off judged::

    PASS  slack        87 of 87 items passed, 1828 s
    PASS  power        5 of 5 items passed, 1952 s
            note: each attn_slice counts with the 35.47 mW of its own run
    PASS  drc          3 of 3 items passed, 2852 s
    PASS  ir           2 of 2 items passed, 3129 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS attn_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults,
    record

Its figures: logic power 8.018 mW (release 1.1: 10.107, -20.7%), total 161.232 mW with the
slices and memories (macros 153.213), drop 1.38% / 1.44% (VDD / VSS, at ``u_slice0`` and
``u_slice2``), hold 3.5 ps at FF, setup 0.0 ps (the scan entry latches), worst slew 0.302 ns,
cell area with spares 5,743.2 um2, mutants 27 of 30 and 20 of 20. ``runs/signoff.csv`` holds
them.

Open
----

- No single ``make signoff`` from a clean checkout of 32d9a15 has run: the slice's verdict is the
  clean clone's of 22638c4, and the engine's comes from the runs above. The GDS writer stamps the
  date into each file, so a GDS streamed again is a new file to the ``levels`` check.
- The 12 ps hold margin rests on one build's comparison of the two extractions.
- 41 long nets read over 174 ps in the flow after the last routing; the sign-off's worst slew is
  0.302 ns.
