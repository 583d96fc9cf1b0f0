Closure at array width 8
========================

The design was taken to ARRAY_WIDTH 8, the RTL frozen again at commit 7b41b9f, and both levels
signed off. This record gives the decisive runs in order, the failing lines that each left,
the fixes, and the closing ``make signoff`` from a clean checkout.

Width 8 and the outlines
------------------------

At width 8 the slice synthesizes to 27,673 cells (27,000 estimated) and the engine to about
131,600 in all (124,000 estimated, of which the top's 16,000 is now its measured 20,885). The
floorplan method of the specification gives a slice core of 127.44 by 254.88 um and an engine
core of 624.24 by 311.04 um, and the floorplan runs gave exactly these. The dies, 33,312 and
196,188 um², stand under the locked ceilings of 34,500 and 203,000 um².

=============================== =========== ===========
Figure                          slice       engine top
=============================== =========== ===========
cells, synthesis                27,673      20,885
cells, final                    37,477      37,106
cell area, final (um²)          6,083.0     6,003.1
utilization                     53.7%       74.7%
hold cells (share of area)      5.74%       5.24%
SLVT cells                      6.9%        22.3%
scan chains                     10 of 945   40 of 1,169-1,170
=============================== =========== ===========

Decisive runs
-------------

1. Slice, first whole run on the width-8 layout: 26 passed; power and ir errored, because the
   configuration then set a memory power below zero, which the check refuses
   (``power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above
   zero``), and record failed on the width-16 figures. The memory power was left at Liberty's
   (runs/20).
2. Slice, whole run with ``--record`` (24 minutes at ``-j 6``): SIGNOFF PASS, 28 passed.
3. Engine, drop at the bump array: the baseline failed at 2.09% / 1.99%, and the grid change
   of runs/20 brought it to 1.46% / 1.53% against 1.92%.
4. Engine, whole run with ``--record`` (36 minutes at ``-j 8``): 28 passed and one failed::

       FAIL  levels       0 of 1 items passed, 0 s
               fail attn_slice: no run of its own has judged this GDS; see 'signoff help levels'

   An RTL comment had been changed after the slice's run started, so the slice's run no
   longer matched the sources, and the engine's drop then took the slices at no power at all
   (1.14% / 0.75%). Nothing in the layout needed a change; the closing run builds and judges
   both levels from one checkout.
5. The closing ``make signoff`` from a clean checkout: below.

Memory supply pins
------------------

A memory grid's M5 straps stopped at the next memory's halo, so the rails at the edges that
face the other memory row (slice) or the next memory of a column (engine) had no via: 20 rail
shapes in the slice, and 1.8% of one memory's VSS in the engine. The memory grids' halo above
and below now reaches only to the middle of the gap, so the straps of neighbouring memories
meet. The floorplan check fails on any memory supply pin shape without a via of its net's
grid; ``make check-floorplan-bad`` removes one rail's vias and sees it refused::

    memory supply pin not joined to the grid: u_kv_store.u_value3.u_sram.u_ram VSS, 1 of its shapes without a via, the first at (111.848, 171.936)

Worst paths at SS
-----------------

``make worst-paths`` on the closing build, func mode. The engine's worst paths by slack are the
scan entry latches at 0.0 ps (time borrowed), so the paths between registers are given too.

=== ========== ======================= ======================= ===========================================
#   slack      start unit              end unit                path
=== ========== ======================= ======================= ===========================================
slice, between registers
-----------------------------------------------------------------------------------------------------------
1   39.2 ps    u_sigmoid_unit          u_sigmoid_unit          fit_sum_q[7] to p[16]
2   41.1 ps    u_score_array           u_score_array           low_carry_q to out_score[52]
3   50.0 ps    u_value_accum           u_value_accum.g_group[7] term_read[7][4] to sums[7][14]
4   50.6 ps    u_score_array           u_score_array           low_carry_q to out_score[51]
5   50.6 ps    u_value_accum           u_value_accum.g_group[4] term_read[7][4] to sums[7][14]
engine top, between registers
-----------------------------------------------------------------------------------------------------------
1   13.4 ps    u_load_unit             u_slice0                rb_upper[123] to rb_data[187]
2   30.5 ps    u_load_unit             u_slice0                rb_upper[101] to rb_data[165]
3   43.7 ps    u_load_unit             u_slice0                rb_upper[214] to rb_data[278]
4   45.8 ps    u_slice3                u_collar_bus            bist_fail[7] to g_slice[3].u_back.stage[0][7]
5   49.3 ps    u_cfg_fetch             u_slice0                pass_bias[9] into the slice
=== ========== ======================= ======================= ===========================================

Flat, the first of these reads 17.6 ps into slice 0's ``data_q[187]``, and the slices' own
sigmoid paths follow at 39.2 ps. The row bus into slice 0 is the longest run of the south
strip, from the load unit in the east column past three slices.

The closing run
---------------

Commit 4d771f2 was cloned into a folder of its own, with ``build/`` linked to an empty folder,
and ``make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--release`` ran every step in 69
minutes and exited 0. The layouts it built are the same, DEF for DEF, as those of the recording
runs. Both sign-off runs are release runs, which compare the figures with ``runs/signoff.csv``.
Their check lines, notes left out::

    attn_slice                                      attn_engine
    N/A   lock (no ../shared/lock in the clone)     N/A   lock (no ../shared/lock in the clone)
    PASS  size         2 of 2                       PASS  size         2 of 2
    PASS  structure    7 of 7                       PASS  structure    7 of 7
    PASS  design      14 of 14                      PASS  design      14 of 14
    PASS  bench       15 of 15                      PASS  bench       17 of 17
    PASS  coverage     3 of 3                       PASS  coverage     3 of 3
    PASS  equiv        6 of 6                       PASS  equiv        6 of 6
    PASS  rtl          6 of 6                       PASS  rtl          6 of 6
    PASS  gatesim     24 of 24                      PASS  gatesim     24 of 24
    PASS  mutants      2 of 2                       PASS  mutants      2 of 2
    PASS  crossings    6 of 6                       PASS  crossings   14 of 14
    PASS  placement    4 of 4                       PASS  placement    4 of 4
    PASS  macros       7 of 7                       PASS  macros      11 of 11
    PASS  grid         7 of 7                       PASS  grid         7 of 7
    PASS  routing      6 of 6                       PASS  routing      6 of 6
    PASS  power        3 of 3                       PASS  power        5 of 5
    PASS  ir           2 of 2                       PASS  ir           2 of 2
    PASS  drc          3 of 3                       PASS  drc          3 of 3
    PASS  lvs          7 of 7                       PASS  lvs          7 of 7
    PASS  parasitics   3 of 3                       PASS  parasitics   3 of 3
    PASS  corners     17 of 17                      PASS  corners     17 of 17
    PASS  slack       72 of 72                      PASS  slack       87 of 87
    PASS  electrical  25 of 25                      PASS  electrical  25 of 25
    PASS  clocks      20 of 20                      PASS  clocks      44 of 44
    PASS  sdc         38 of 38                      PASS  sdc         44 of 44
    PASS  constrained 33 of 33                      PASS  constrained 33 of 33
    PASS  exceptions   3 of 3                       PASS  exceptions   3 of 3
    N/A   levels                                    PASS  levels       1 of 1
    PASS  goals        1 of 1                       PASS  goals        3 of 3
    PASS  record      16 of 16                      PASS  record      17 of 17

    SIGNOFF PASS attn_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS attn_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The clone stands outside the workspace, so its lock check had nothing to compare; in the
project's own checkout ``signoff lock`` and the lock check of both configurations pass.

The own checks on the same build, all passed:

==================================== ==================================================
Check                                Result
==================================== ==================================================
floorplan, channels, memory pins     slice 52.5%, 127.44 x 254.88 um; engine 624.24 x 311.04 um
scan chains and hops                 10 of 945 and 40 of 1,169-1,170; no hop over 25 um
hold cells                           5.74% and 5.24% of cell area
SLVT cells                           6.9% and 22.3%
flat timing, every mode, SS and FF   setup -0.0 ps (latch), hold +3.6 ps at FF
flat skew, SS                        engine 52.1 ps (100), each slice 30.5 ps (80)
IR at 1.25 times, worse load         slice 0.418% / 0.415%; engine 2.061% / 1.565%
scan shift, final netlists           SCAN PASS, 40 chains
BIST through the TAP, final netlists BENCH PASS (884 s)
==================================== ==================================================

Final timing of the build, worst slack and worst slack between registers (ps):

=========== =============== =============== =============== ===============
Mode        slice SS        slice FF        engine SS       engine FF
=========== =============== =============== =============== ===============
func        39.2 / 39.2     192.7 / 448.0   -0.0 / 13.4     -0.0 / 390.9
shift       3,640.8 / 9,039 3,792.7 / 9,448 604.4 / 664.7   785.1 / 846.4
capture     39.2 / 39.2     192.7 / 448.0   -0.0 / 13.4     -0.0 / 390.9
bist        39.2 / 39.2     192.7 / 448.0   -0.0 / 13.4     -0.0 / 390.9
=========== =============== =============== =============== ===============

On the same build, one make at a time: ``make scan-shift-sim-bad`` saw the flush fail on a cut
in chain 17 and name that chain alone; ``make bist-netlist-sim-bad`` saw the BIST run fail (46
errors, 908 s) with the failure map 000020000, slice 2's K1, the memory given the stuck bit; and
``make handoff check-views check-views-bad`` wrote 16 views for each level, held them to the
netlists and to flat timing, and refused the faulty model and constraints. CI (``.ci/run`` on a
clean clone with an empty HOME) passed in 9 minutes on commit 675794e.

The sign-off's static drop at 1.0 times, with the slices at their own run's 37.58 mW: slice
0.14% VDD and 0.15% VSS, engine 1.46% and 1.52%, against 0.48% and 1.92%.

Not checked
-----------

* drc samples windows: 68 of the slice's 338 and 404 of the engine's 2,016.
* The memory has typical timing only; paths through it are estimates at SS and FF.
* Current density: the kit's LEF has no limits.
