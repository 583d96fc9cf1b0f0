Release 1.2: STATUS after a ring reset, and the drop from a shared bump array
=============================================================================

This record follows runs/30. Two changes needed a new layout of the engine, made in one build:
the STATUS synchronizers on ring_clk lose their reset (commit fa6b256), and the engine's grid
is rebuilt for the chip's 50 um bump array, whose sites VDD and VSS share (commit b682fdb). The
slice did not change; its GDS is now written without date records (commit 07b45a3). Builds ran
at ``THREADS=8`` on a new machine, with an empty ``build/``.

STATUS after a ring reset
-------------------------

The locked bench's ``resets`` run now reads STATUS at every ring edge after a ring reset, during
a pass and during BIST. On the RTL of release 1.2 it failed in Verilator::

    ERROR: cycle 26017: STATUS read at ring release edge 3: expected 1, seen 00000000
    ERROR: cycle 28809: STATUS read at ring release edge 3: expected 2, seen 00000000
    BENCH FAIL

``u_cfg_regs.u_pass_sync`` and ``u_bist_sync`` were reset by the ring reset, so at release
edge 3, the first edge at which the node serves a packet, they still held 0. ring_clk runs while
``ring_rst_n`` is low, so the two stages need no reset: ``cdc_sync`` takes a ``RESET``
parameter, off for these two. With it the run passes in Verilator and in the four-state
simulator (2.0 s).

The other synchronizers keep their resets. The TAP's busy and done stages restart with
``tap_trst_n``, but an instruction scan, many ``tck`` edges long, always comes before a
BIST_STATUS capture. The fetch handshake's stages and the BIST request stage restart as their
handshakes need.

Bumps and grid
--------------

The drop checks had fed each rail from an array of its own, one bump every 50 um, so that each
rail had twice the bumps of the required array. The model is now the chip's one array: a site
every 50 um, VDD and VSS in a checkerboard, with a VDD site at (13.2, 6.6) um from the die's
lower left corner, which the integration notes now require of the chip. On the die that is 46
VDD and 45 VSS bumps, each on a 20 um pad.

The old grid had one 1.6 um M9 strap of each rail every 50 um. Along a column the sites
alternate, so at any phase half the sites have no strap of their rail under the pad; at the
chosen phase, with the old grid built again on build 1's routed database, ``make bump-sources``
found a strap under no pad at all (0 feed points). M9 carries nothing else and reads 0.4 ohm a
square, so it now has a strap of each rail every 10 um. M8 keeps a strap of each rail every
25 um.

================================== ================= ================= ==================
Build                              feed points       own drop, 1.25x   sign-off drop
                                   VDD / VSS         VDD / VSS         VDD / VSS
================================== ================= ================= ==================
old grid, shared array             0 / 0             cannot be fed     cannot be fed
build 1: M9 straps at 3.08 um      928 / 459         1.305% / 1.617%   not run
build 3: straps 2.5 and 7.5 um     928 / 918         1.308% / 1.496%   1.727% / 1.506%
either side of each site column
================================== ================= ================= ==================

In build 1 each VSS pad covered only one VSS strap. Build 3 places the straps so that every pad
covers two of its own rail. The own check's worst cells lie in the strip east of the memory
columns (607.5, 128.8 um), at the BIST load. A first sign-off ``ir`` run on build 3 alone
(``--only power,ir,grid``) read 0.860% / 0.777%, but without a judged slice beside it, it counted
the slices at no power (19.36 mW in all), so the figure above is the clean run's, which counts each slice at its own
run's 35.47 mW and joins it at the slice's centre, where the worst nodes lie (``u_slice2`` and
``u_slice3``).

Synchronizer stages after legalizing
------------------------------------

Build 1 failed the engine's scan check::

    scan check failed:
      chain 26: 128.8 um from u_cfg_fetch.u_acknowledge_sync.meta$_DFF_P_ to
      u_cfg_fetch.u_acknowledge_sync.q$_DFF_P_

The placement script puts each synchronizer's first stage beside its second after global
placement. Global placement had left the second stage over ``u_slice3`` (521.3, 137.4 um), and
legalizing moved the two stages to different rows, 129 um apart; the chain joins them. Build 2
legalized every cell before the pairing: the stages then stood 0.9 um apart, but the global-route
stage's setup repair was taken back (RSZ-9930, "it cost hold slack") and the stage stopped at
-1,972.2 ps. Build 3 keeps the old order and, after the last legalization, moves a first stage
that is more than 10 um from its second back beside it, in a row. Only
``u_cfg_fetch.u_acknowledge_sync.meta`` moved, and every pair now lies within 5.4 um.

Build 3's own final timing (the top, ``reports/final_timing.txt``)::

    mode     corner  WNS (ps)    TNS (ps) hold (ps) reg WNS (ps)
    func     ss          -0.0         0.0      30.4         32.7
    func     ff          -0.0         0.0      11.8        340.1
    shift    ss         326.4         0.0      30.4        425.7
    shift    ff         655.9         0.0      11.8        711.7

Clean run of b682fdb
--------------------

A clone of b682fdb ran ``make signoff THREADS=8 SIGNOFF_JOBS=13 SIGNOFF_ARGS=--record`` with an
empty ``build/``. Both levels' final DEFs equalled those of the project's build. ::

    SIGNOFF PASS attn_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record
    PASS  ir           2 of 2 items passed, 1633 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        4 of 5 items passed, 0 s
            fail cell_area_um2: 5885.9 (at most 5799.4)
    SIGNOFF FAIL attn_engine (not signed off): 27 passed; failed: goals; not applicable: lock,
    frozen, antenna, rebuilt, faults, record

The engine's figures: logic power 8.027 mW, total 161.242 mW, drop 1.727% / 1.506%, hold 10.2 ps
at FF, setup 0.0 ps (the scan entry latches), worst slew 0.2936 ns, mutants 27 of 30 and 20 of 20
(the same survivors as runs/30). Every own check passed: floorplan and memory supply pins, scan,
hold cells (3,117, 3.69%), SLVT (12.1%), flat timing (hold 11.8 ps at FF) and skew (44.2 ps at
SS), drop at 1.25 times, the scan-shift simulation (40 chains, 3,200 bits, 0 errors) and the BIST
netlist simulation. Setup at SS in func: none under 0 ps, 300 under 50 ps; memory paths 327.7 ps
out and 55.3 ps in (estimates).

The cell-area miss
------------------

The engine's cells with spares take 5,885.9 um2 against the goal of 5,799.4. Build M of 32d9a15,
rebuilt on this machine, gives 5,743.2 exactly as in runs/30, so the growth comes with the new
layout. By origin (``make cell-growth``, um2):

==============  ==========  ==========  ==========  ==========
stage           M, cts      new, cts    M, groute   new, groute
==============  ==========  ==========  ==========  ==========
repair          405.2       402.2       421.6       585.0
wire repeaters  235.4       190.8       453.0       473.6
hold            119.3       112.3       329.3       265.9
total           5,416.3     5,336.2     5,870.6     6,028.5
==============  ==========  ==========  ==========  ==========

At global route the new layout started from -211.4 ps and TNS -38,032 ps (M: -180.8 ps and
-10,952 ps), and its design-rule repair put in 7,255 buffers (M: 5,810). After recovery the repair
cells keep 555.7 um2 (M: 415.2). Two builds of 32d9a15 with one change each gave 5,616.7 um2
spares apart (the RTL change alone) and 5,650.6 (the grid alone), against 5,741.3 with all three,
so the figure moves by about 2% between layouts of nearly the same design.

A trial step in the engine's recovery stage took out setup-repair buffers whose driver kept
100 ps on the placement's wire estimate, and put each back at once where the driver's paths or
the merged net's slew missed. With the long-wire slew bound (174 ps) it took out 341 buffers
(21.8 um2) and put back 514, and the final area was 5,720.0 um2 spares apart; with the
design-rule repair's bound (294 ps) it took out 627 (41.6 um2) and the area was 5,701.4. Routing
the merged nets took 455 recovered cells back, and the flow's hold in shift at FF fell from
11.8 ps to 0.7 and 0.2 ps, under the 12 ps that the sign-off's extraction needs. The step was not
kept. The miss stands in ``signoff/pending``.

Not run or not closed
---------------------

- The engine is not signed off: ``goals`` fails on cell area, as above.
- The drop figures hold only for the bump array at the phase that the integration notes give.
- ``make handoff`` and ``make check-views`` passed on the project's build, which holds the clean
  run's build, and ``signoff lock`` passes in the project's checkout. The engine's sign-off on the
  project's build with the pending row: ``SIGNOFF OPEN attn_engine (not signed off): 29 passed;
  open: goals`` (lock and record among the passes).
