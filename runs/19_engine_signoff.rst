Engine sign-off, whole runs
===========================

Run on commit af033d8
---------------------

``signoff run signoff/attn_engine.toml --record -j 8`` on the layout of commit af033d8 took 49
minutes. The pending list that the run read at its start still held the rows for levels, record
and drc, which had been taken out of the file while it ran; those three checks failed only on
"nothing fails under the pending row". Its check lines and verdict, notes left out::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 55 s
    PASS  structure    7 of 7 items passed, 57 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  bench        16 of 16 items passed, 98 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 150 s
    PASS  equiv        6 of 6 items passed, 286 s
    PASS  placement    4 of 4 items passed, 299 s
    PASS  grid         7 of 7 items passed, 492 s
    PASS  gatesim      22 of 22 items passed, 509 s
    PASS  crossings    14 of 14 items passed, 540 s
    PASS  rtl          6 of 6 items passed, 552 s
    PASS  lvs          7 of 7 items passed, 874 s
    PASS  macros       11 of 11 items passed, 1045 s
    PASS  mutants      2 of 2 items passed, 1317 s
    PASS  power        5 of 5 items passed, 1401 s
    FAIL  ir           1 of 2 items passed, 1970 s
    PASS  parasitics   3 of 3 items passed, 2091 s
    PASS  electrical   25 of 25 items passed, 2092 s
    PASS  slack        87 of 87 items passed, 2094 s
    PASS  corners      17 of 17 items passed, 2094 s
    PASS  routing      6 of 6 items passed, 2175 s
    PASS  exceptions   3 of 3 items passed, 2890 s
    FAIL  clocks       40 of 44 items passed, 2891 s
    PASS  constrained  33 of 33 items passed, 2891 s
    PASS  sdc          44 of 44 items passed, 2893 s
    FAIL  drc          3 of 4 items passed, 2954 s
    FAIL  levels       1 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       0 of 1 items passed, 0 s

    SIGNOFF FAIL attn_engine (not signed off): 25 passed; failed: ir, drc, clocks, levels, record; not applicable: frozen, antenna, rebuilt, faults

The failing items::

    fail drop/VDD: 2.47 % (at most 1.92), 17.3 mV at u_slice2 (357.54, 177.577)
    fail slew/func/TT: 115.45 ps (at most 60), scan_lockup_132/CLK; 6 of 9265 pins over
    fail slew/shift/TT: 115.45 ps (at most 60), scan_lockup_132/CLK; 6 of 9265 pins over
    fail pending/*: nothing fails under the pending row attn_engine:drc: remove the row
    fail pending/*: nothing fails under the pending row attn_engine:levels: remove the row
    fail pending/*: nothing fails under the pending row attn_engine:record: remove the row

Figures of the run (``runs/signoff.csv``)::

    figures: bench_fwd_row_cycles=1024 bench_bwd_row_cycles=2048 synth_cells=20890 
    die_area_um2=2.089e+05 core_area_um2=2.0681e+05 cell_area_um2=6101.6 wire_length_um=7.5604e+05 
    power_mw=201.02 period_ns=1 setup_slack_ns=0 hold_slack_ns=0.004382 timed_endpoints=85939 
    exceptions=7 excepted_endpoints=726 max_delays_ns=1

Notes that bound what was judged: drc ran on 429 of the die's 2,145 windows and left 246,254
markers in 16 rules that stock blocks break too unjudged; lvs traced metal to pins and took the
slices and memories as blocks at their pins; slack timed the slices by their Liberty views, not
flat (the project's flat timing is ``make flat-timing``).

Clock slew at the lockup latches
--------------------------------

clocks failed on six clock pins over 60 ps at TT, worst scan_lockup_132/CLK at 115 ps. The latch
hung on the clock leaf of the flop that launches into it, as it must, but stood beside the flop
that it feeds, 42 um from that leaf's buffer: the stitcher's guard against long hops put it there
after the tree was built. On that layout 84 of the top's lockup latches stood over 20 um from their
leaf's buffer, the farthest 133 um. From the next commit on, the engine's tree and global-route
stages move every lockup latch that stands over 10 um from its launching flop to beside that flop
(``flow/attn_engine/lockups.tcl``); the long hop then leaves the latch, which the scan limits
allow.

Drop
----

ir failed on VDD: 2.47% (17.3 mV) at 1.0 times against 1.92%. VSS read 1.87% and passed. The
worst nodes are the four slices' centres, where the check joins each slice's whole power (43.9 mW
from the slice's own run) to the top's grid; the cells of the top above the slices read up to
12 mV and those of the south strip up to 9 mV. The project's own check, which joins the slices the
same way, feeds the grid at every M8-M9 crossing of a rail and takes its layer resistances from
the platform's RC settings, reads 1.68% at 1.25 times; the two have not been reconciled.

A trial with M8 every 25 um at 2.0 um (in place of every 50 um at 1.6 um) did not reach routing:
global routing then found signal layers closed in places, left an overflow of 740 and missed setup
by 43.8 ps, and the trial was dropped. The item stays open in ``signoff/pending``.

Run on commit 68dd85f
---------------------

``signoff run signoff/attn_engine.toml --record -j 12`` on the layout of commit 68dd85f (lockup
latches on their launching flops' leaves) took 47 minutes. The pending list held the ir row alone.
Check lines and verdict, notes left out::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  bench        16 of 16 items passed, 80 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 101 s
    PASS  coverage     3 of 3 items passed, 130 s
    PASS  equiv        6 of 6 items passed, 176 s
    PASS  crossings    14 of 14 items passed, 196 s
    PASS  grid         7 of 7 items passed, 274 s
    PASS  rtl          6 of 6 items passed, 372 s
    PASS  gatesim      22 of 22 items passed, 373 s
    PASS  placement    4 of 4 items passed, 869 s
    PASS  lvs          7 of 7 items passed, 876 s
    PASS  mutants      2 of 2 items passed, 999 s
    PASS  parasitics   3 of 3 items passed, 1523 s
    PASS  electrical   25 of 25 items passed, 1524 s
    PASS  slack        87 of 87 items passed, 1526 s
    PASS  corners      17 of 17 items passed, 1526 s
    PASS  drc          3 of 3 items passed, 2144 s
    PASS  exceptions   3 of 3 items passed, 2321 s
    PASS  clocks       44 of 44 items passed, 2322 s
    PASS  constrained  33 of 33 items passed, 2322 s
    PASS  sdc          44 of 44 items passed, 2324 s
    PASS  macros       11 of 11 items passed, 2326 s
    PASS  routing      6 of 6 items passed, 2458 s
    PASS  power        5 of 5 items passed, 2530 s
    OPEN  ir           1 of 2 items passed, 2830 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared

    SIGNOFF OPEN attn_engine (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The open item::

    fail drop/VDD: 2.4703 % (at most 1.92), 17.3 mV at u_slice2 (357.54, 177.577)

Figures of the run (``runs/signoff.csv``, written by ``--record``)::

    figures: bench_fwd_row_cycles=1024 bench_bwd_row_cycles=2048 synth_cells=20890 
    die_area_um2=2.089e+05 core_area_um2=2.0681e+05 cell_area_um2=6063.1 wire_length_um=7.5593e+05 
    power_mw=200.91 period_ns=1 setup_slack_ns=0 hold_slack_ns=0.004036 timed_endpoints=85939 
    exceptions=7 excepted_endpoints=726 max_delays_ns=1

clocks now passes all its items, the latches' clock pins included. levels passed on the slice's
whole run of runs/17, whose GDS and RTL are the ones merged here. The engine is not signed off:
the drop on VDD stays open.
