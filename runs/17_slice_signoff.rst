Slice sign-off, whole run
=========================

``signoff run signoff/attn_slice.toml --record -j 4`` on the layout of commit 5bad465 (the grid of
runs/16), with the GDS of commit e162d13, in which the kit's memory stays an empty black box. The
run took 46 minutes. Its check lines and verdict, as printed (notes left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    7 of 7 items passed, 41 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 88 s
    PASS  placement    4 of 4 items passed, 141 s
    PASS  equiv        6 of 6 items passed, 208 s
    PASS  lvs          7 of 7 items passed, 229 s
    PASS  crossings    6 of 6 items passed, 249 s
    PASS  routing      6 of 6 items passed, 720 s
    PASS  coverage     3 of 3 items passed, 788 s
    PASS  grid         7 of 7 items passed, 822 s
    PASS  bench        14 of 14 items passed, 870 s
    PASS  electrical   25 of 25 items passed, 1088 s
    PASS  parasitics   3 of 3 items passed, 1089 s
    PASS  slack        72 of 72 items passed, 1093 s
    PASS  corners      17 of 17 items passed, 1093 s
    PASS  rtl          6 of 6 items passed, 1445 s
    PASS  power        3 of 3 items passed, 1571 s
    PASS  macros       7 of 7 items passed, 1645 s
    PASS  ir           2 of 2 items passed, 1890 s
    PASS  gatesim      22 of 22 items passed, 2375 s
    PASS  exceptions   3 of 3 items passed, 2452 s
    PASS  constrained  33 of 33 items passed, 2453 s
    PASS  clocks       20 of 20 items passed, 2453 s
    PASS  sdc          38 of 38 items passed, 2454 s
    PASS  drc          3 of 3 items passed, 2587 s
    PASS  mutants      2 of 2 items passed, 2743 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared

    SIGNOFF PASS attn_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures of the run (written to ``runs/signoff.csv`` by ``--record``)::

    figures: bench_fwd_row_cycles=1024 bench_bwd_row_cycles=2048 synth_cells=35402 
    die_area_um2=35934 core_area_um2=35071 cell_area_um2=7419.2 wire_length_um=4.0838e+05 
    power_mw=43.924 period_ns=1 setup_slack_ns=0.035288 hold_slack_ns=0.011756 
    timed_endpoints=88024 exceptions=2 excepted_endpoints=0

Notes of the run that bear on what was judged:

* equiv compared the netlist with scan_en and scan_mode at 0, and left the ten scan outputs out.
* lvs traced the GDS's metal and vias to the cells' pins; the kit has no LVS deck and no device
  was extracted, and the memory was taken as a black box at its LEF pins.
* drc ran the flow's deck on 76 of the die's 378 windows of 10 um; 49,186 markers in the 9 rules
  that the kit's stock blocks break too were not judged.
* power and IR drop count the memory only as its Liberty and the configured macro power state.
* mutants passed its bars with six survivors, listed in the README as open weaknesses of the bench.

The earlier whole run on commit 5bad465's layout with the memory's LEF view drawn into the GDS
failed drc (92 markers of M4.S.2, all between the memory's own M4 signal pins and its supply
rails) and two pending rows under which nothing failed (gatesim and record); its figures were the
same.
