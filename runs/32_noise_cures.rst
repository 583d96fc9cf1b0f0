Release 1.2: the engine's cell area without the crosstalk cures
===============================================================

This record follows runs/31, whose clean run of b682fdb gave the slice SIGNOFF PASS and failed
the engine on one item alone, the release 1.2 goal on cell area: 5,885.9 um2 with spares
against 5,799.4. Builds ran at ``THREADS=8`` on the machine of runs/31.

Where the area went
-------------------

``make cell-growth`` on the clean run's build of b682fdb shows the tree stage at 5,336.2 um2,
80 um2 under build M of 32d9a15, and the global-route stage 692 um2 above it. Build M's
global-route stage grew by 454 um2. Two origins make the difference: setup and slew repair
(585.0 um2 against 421.6) and the wire repeaters (473.6 against 453.0).

At global route, before repair, 428 ends missed setup (TNS -38,032 ps; build M: 195 ends,
-10,952 ps). A script of the run (read ``cts.odb``, route globally, list every end under
20 ps) showed where: 312 of the 428 misses end at ``u_slice0/rb_data`` and 65 at
``u_slice1/rb_data``, the row bus from ``u_load_unit`` in the south strip to the two slices
farthest from it. Build M misses on the same bus, with fewer ends (129 and 47). The worst path
(-211.4 ps, ``u_load_unit.rb_upper[370]`` to ``u_slice0/rb_data[434]``) runs through five
repeaters, two of them HB1xp67 delay cells at up to 218 ps of slew.

The global-route stage's log names the repair that grew most. laypnr's design-rule repair
also buffers nets that switching neighbours could throw, though no limit of the
specification or of the sign-off reads crosstalk:

====================================================== ============= =============
``groute.log``, repair_design before setup repair      build M       b682fdb
====================================================== ============= =============
nets into or over blocks that "need sharper edges"     450           796
(RSZ-9972)
pins among the slices that neighbours could slow       23,848        24,669
(RSZ-9976)
buffers inserted (RSZ-0038)                            5,810         7,255
====================================================== ============= =============

In the final netlists the slew buffers (``load_slew``) take 257.4 um2 in b682fdb against
108.2 in build M (1,990 cells against 1,037). The nets that the new layout runs over the slices
drew nearly twice the cures.

Build 1: the cures left out from global routing on
--------------------------------------------------

``tools/pnr_hooks.tcl`` gains ``leave_noise_cures_out`` (``set_signoff_parts -noise_cures 0``).
The engine's global-route stage calls it before its repairs, and the database keeps it for the
detailed-route and recovery stages. The tree stage keeps the cures, where they found two nets
ahead of reset pins or into the slices that neighbours could flip (RSZ-9970). The slice is not
changed: its stages were run again, since ``pnr_hooks.tcl`` is among their inputs, and its
views, LEF, route and final DEF came out byte for byte the same.

Build 1 started from the clean run's ``cts.odb`` of b682fdb. Global routing started at the
same -211.4 ps; the repair then inserted 7,320 buffers in 4,086 nets for slew and length, and
setup repair removed 9,470 buffers and inserted 5,186. The stage ended at 0.0 ps setup and
2.5 ps hold.

===============  ==========  ==========  ==========  ==========
area (um2)       b682fdb,    build 1,    b682fdb,    build 2,
                 groute      groute      final       final
===============  ==========  ==========  ==========  ==========
repair           585.0       664.4       555.7       646.3
wire repeaters   473.6       197.6       443.9       196.8
hold             265.9       263.3       212.0       200.2
total            6,028.5     5,795.2     5,885.9     5,699.8
===============  ==========  ==========  ==========  ==========

Totals hold the spare cells. Build 1's final cell area was 5,700.8 um2 with spares, and its flow
read 23.4 ps between registers at SS and 11.9 ps of hold at FF. A sign-off
run of ``slack``, ``electrical``, ``power`` and ``goals`` alone passed ``slack`` and ``power``;
``goals`` could not judge without the figures of the checks left out, and ``electrical``
failed::

    fail slew/func/SS: 2 pins over; worst rebuffer3462/A 0.3967 ns (at most 0.32),
         u_slice2/rb_data[386] 0.256 ns (at most 0.2468)

Both pins read over their limit in the flow as well, on the final wires. ``net28259``, a 171 um
wire in the south strip driven by an INVx13 at SLVT, read 212.2 ps at its loads before the
recovery stage's last routing and 423.5 ps after it; the net to ``u_slice2/rb_data[386]`` read
180.4 ps and then 272.0 ps. No step after that routing repairs slew: the drivers were already at
SLVT, and one of them cannot grow.

Build 2: a slew repair on the final wires
-----------------------------------------

The recovery stage now counts, on the final wires, the pins over their slew limit. While any
is, it repairs the design rules (``repair_design`` with the routed slew margin), routes the
changed nets again, fills and extracts, for three rounds at most, and then stops with an error
if a pin is still over. On build 1's routed database the first count found 3 pins, one round
resized 11 cells and inserted 9 buffers, and the second count found none::

    final wires: 3 pins over their slew limit
    final wires: 0 pins over their slew limit

Build 2 (commit f9f290a) has 5,699.8 um2 of cells with spares (5,555.2 spares apart), 3.60% of
it hold cells (2,956) and 16.9% of its cells at SLVT. Its own final timing::

    mode     corner  WNS (ps)    TNS (ps) hold (ps) reg WNS (ps)
    func     ss          -0.0         0.0      29.6         24.8
    func     ff          -0.0         0.0      11.9        357.8
    shift    ss         271.9         0.0      29.6        378.3
    shift    ff         633.0         0.0      11.9        695.2

The sign-off's ``slack``, ``electrical``, ``size`` and ``power`` checks passed on it. Logic power
read 8.006 mW there, but that run judged no slice, so its total is not the release figure.

The setup between registers at SS fell from 32.7 to 24.8 ps in the flow; release 1.2 asks at
least 12.3 ps at the engine.

Not changed
-----------

The global-route stage's setup repair still uses the kit's HB1xp67 delay cells as repeaters,
since the hold repair needs them freed and the two repairs share one session: the final netlist
of b682fdb held 938 wire repeaters, 665 setup-repair buffers and 213 slew buffers of that cell.
No run here tried them barred from those repairs.

Clean run of 43e8202
--------------------

A clone of 43e8202 (the build inputs of f9f290a, with ``signoff/pending`` empty) ran
``make signoff THREADS=8 SIGNOFF_JOBS=13 SIGNOFF_ARGS=--record`` with an empty ``build/``. Both
levels' final DEFs equalled those of build 2. ::

    SIGNOFF PASS attn_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record
    PASS  electrical   25 of 25 items passed, 1449 s
    PASS  slack        87 of 87 items passed, 1453 s
    PASS  ir           2 of 2 items passed, 2033 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS attn_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults,
    record

The engine's figures: cell area 5,699.8 um2 with spares (goal 5,799.4), logic power 8.006 mW
(goal 9.096), total 161.220 mW, drop 1.727% / 1.506%, hold 10.6 ps at FF, setup 0.0 ps (the scan
entry latches), worst slew 0.3137 ns at ``rebuffer8566/A`` (limit 0.32), mutants 27 of 30 and 20
of 20 (the survivors of runs/31). Every own check passed: floorplan and memory supply pins, scan,
hold cells (2,956, 3.60%), SLVT (17.0%), flat timing (hold 11.9 ps at FF) and skew (43.8 ps at
SS), drop at 1.25 times (engine 1.273% / 1.427%, slice 0.297% / 0.305%), the scan-shift
simulation (40 chains, 3,200 bits, 0 errors) and the BIST netlist simulation. Setup at SS in
func: none under 0 ps, 348 under 50 ps; memory paths 336.5 ps out and 38.4 ps in (estimates),
11.4 ps over the memory margin of 27 ps into a memory.

==========================  ============  ============
engine                      b682fdb       43e8202
==========================  ============  ============
cell area, with spares      5,885.9       5,699.8
cell area, spares apart     5,741.3       5,555.1
logic power (mW)            8.027         8.006
hold cells                  3,117         2,956
SLVT share                  12.1%         17.0%
setup between registers     32.7 ps       24.8 ps
hold at FF, sign-off        10.2 ps       10.6 ps
worst slew, sign-off        0.2936 ns     0.3137 ns
endpoints within 50 ps      300           348
==========================  ============  ============

The cell area fell by 186 um2 and the logic power by 0.021 mW. The setup between registers at
SS fell by 7.9 ps, and stays 12.5 ps over release 1.2's bar of 12.3 ps. The SLVT share rose by
4.9 points, still under the 35% limit; where the new SLVT cells stand was not traced. The worst
slew keeps 6.3 ps to its limit, where b682fdb kept 26.4 ps.

``make handoff`` and ``make check-views`` passed on the project's build, which holds the clean
run's build (the view check's largest difference 1.0 ps, at ``tap_tdo``), and ``signoff lock``
passes in the project's checkout.
