Spare cells in both levels
==========================

Release 1.1 adds spare-cell groups to the base layouts of both levels, so that
a late fix can go into the engine in metal alone (runs/25). The groups are
placed after the scan chains on a 24 um grid (``doc/spec.rst`` gives the mix
and the basis): 41 groups and 779 cells in the slice, 65 groups and 1,235
cells in the engine's top. The RTL is unchanged (commit 7b41b9f). The figures
below come from the whole build of commit efe9cc1 and the sign-off's whole
runs on it; every count of the design leaves the spare cells out.

What the spares moved
---------------------

Adding about 2% of cells changes every later stage's choices, and four
problems followed, each of which the build or a check found:

1. The engine's global routing stopped at -59.1 ps against its -20 ps floor,
   on ``rst_n`` to ``u_pass_seq.state[1]``. In the layout's own mode
   ``scan_mode`` is free, so ``rst_n``'s 1 ns crossing bound, which ignores
   clock latency, also fell on the scan-bypass paths into the logic, and those
   carry the 350 ps of hold delay that shift needs. The bypass paths exist only
   in test mode, where shift has a 10 ns cycle and capture holds ``rst_n``, so
   the layout's constraints now bound only the synchronizer and leave the
   bypass paths the ordinary clk check. The sign-off's modes are unchanged.
2. The sign-off's structure check found the spare flops' clock pins undriven:
   the groups tied signal inputs only, and a clock pin is of its own kind. The
   clock pins are tied now.
3. The slice's electrical check failed on ``port_buffers``: five row-bus inputs
   (``rb_data[256]`` and four more) reached their flops with no buffer between,
   where release 1.0 had happened to put hold buffers. A buffer at every port
   from placement on mended that but moved the slice's clock tree by about
   15 ps, and the engine's flat timing then missed setup at the ``me_data``
   outputs by 17.6 ps and hold at ``scan_in[22]`` by 10.8 ps at FF, while
   each level alone passed: the flat mean clock arrival counts the slices'
   38,000 registers, and the port budgets count from it. The slice now
   buffers, after hold repair in global routing, only the ports whose nets
   still reach a cell other than a buffer (316), and flat timing passes.
4. Flat timing had printed an earlier run's figures when each of its runs had
   failed on the spare flops of the slices, since it read whatever results
   stood in the folder. The results are removed before each run now, and the
   constraint check leaves spare flops out under any hierarchy.

Before and after
----------------

Release 1.0 is the clean build of commit 4d771f2 (runs/23). Timing is in ps,
at SS for setup and FF for hold, with the level's extracted parasitics; the
flat skew is the engine's flat timing at SS.

=============================================== ============= ============= ============= =============
Figure                                          slice 1.0     slice 1.1     engine 1.0    engine 1.1
=============================================== ============= ============= ============= =============
cells, final, spares apart                      37,477        38,973        37,106        35,727
spare cells (area um²)                          none          779 (92.7)    none          1,235 (146.9)
cell area, spares apart (um²)                   6,083.0       6,169.0       6,003.1       5,957.7
utilization, spares apart / with                53.7%         54.0 / 54.3%  74.7%         74.7 / 74.7%
die area (um²)                                  33,312        33,312        196,188       196,188
WNS func, capture, bist                         +39.2         +32.5         -0.0 (latch)  -0.0 (latch)
WNS shift                                       +3,640.8      +3,646.7      +604.4        +404.9
register to register, func, capture, bist       +39.2         +32.5         +13.4         +17.3
register to register, shift                     +9,039.2      +9,032.5      +664.7        +404.9
hold at FF, every mode                          +12.2         +11.8         +3.6          +3.5
hold, flat, SS / FF                                                         +7.2 / +3.6   +16.2 / +3.5
skew, flat at SS (slice / engine clk)           30.5 ps       28.3 ps       52.1 ps       48.1 ps
hold cells (share of cell area)                 5.74%         6.37%         5.24%         4.47%
SLVT cells                                      6.9%          11.5%         22.3%         19.0%
drop, own check at 1.25x, VDD / VSS             0.418/0.415%  0.368/0.356%  2.061/1.565%  1.746/1.510%
drop, sign-off at 1.0x, VDD / VSS               0.145/0.15%   0.138/0.129%  1.46/1.52%    1.46/1.53%
power, sign-off workload                        37.58 mW      37.67 mW      172.24 mW     172.10 mW
setup, sign-off, worst mode at SS               +44.2         +36.1         0.0 (latch)   0.0 (latch)
hold, sign-off, worst mode at FF                +11.6         +12.6         +3.5          +2.7
=============================================== ============= ============= ============= =============

The engine's -0.0 ps is time borrowed through the scan entry latches, as in
release 1.0. Its shift slack fell from 664.7 to 404.9 ps, still far above
zero at the 10 ns shift period, and the slice's SLVT share rose from 6.9% to
11.5%, within the 35% bar; we did not trace either change to one cause.

Sign-off
--------

Whole runs on this build, with ``--record``:

* ``attn_slice``: ``SIGNOFF PASS attn_slice: 28 passed``.
* ``attn_engine``: ``SIGNOFF PASS attn_engine: 29 passed``, levels among them.
* ``attn_engine-eco``: ``SIGNOFF PASS attn_engine-eco: 31 passed``, frozen,
  levels and faults among them (runs/25).

The own checks passed on this build: floorplan, chains and hops, hold cells,
SLVT, flat timing and skew at SS and FF in every mode, drop at 1.25 times, and
the scan-shift and BIST netlist simulations.
