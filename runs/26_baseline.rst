Baseline of release 1.1 for power and area recovery
===================================================

This record gives the power, cells and timing margins of release 1.1 as the starting point for
the next release's recovery of power and area. Every figure comes from the clean-clone build of
commit efe9cc1, whose build inputs equal those of release 1.1 (766ae92), and from its whole
sign-off runs (``SIGNOFF PASS``, slice 28 checks, engine 29). Release 1.0 figures come from the
clean build of commit 4d771f2 (runs/23). The scripts named below rerun each table on the next
build.

Power at the sign-off workload
------------------------------

The sign-off's power check runs the testbench's sustained workload (51,625 ns) at TT with the
simulated activity. At the engine's top the macro figure counts the four slices, each at its own
sign-off figure, and the four Q and dO memories, so the logic figure is the top's own. Power is
in mW.

===============================  ============  ============
figure                           slice         engine top
===============================  ============  ============
total                            37.666        172.100
internal                         31.194        16.921
switching                        5.367         3.822
leakage                          1.105         0.694
clock                            2.548         2.721
sequential                       7.898         4.378
combinational                    4.625         3.008
macro                            22.595        161.993
logic (total less macro)         15.070        10.107
===============================  ============  ============

The slice's eight memories take 60% of its power and the engine's macro figure is 4 x 37.666 mW
of slices plus 11.330 mW of memories. Each memory costs about 2.83 mW, almost all of it the
Liberty's internal power charged in every cycle (the README's known weaknesses), so there is
nothing to recover there with this memory model. The recovery target is the logic: 15.1 mW per
slice, 60.3 mW for the four, and 10.1 mW at the top.

``scripts/power_breakdown.py`` sums the sign-off's ``power/instances.tsv`` by cell kind and by
unit. Synthesis keeps the module path only in register names, so each unnamed logic cell is
given the unit of the nearest register or memory input that it feeds, through the buffers that
the layout added. The sum of the table equals the check's total for the slice and the top's own
21.437 mW (logic plus its memories) for the engine.

By cell kind, in mW:

===========================  ================  ================
kind                         slice (cells)     engine top (cells)
===========================  ================  ================
memories                     22.595 (8)        11.330 (4)
flops on the free clock      6.669 (4,338)     3.831 (3,408)
flops behind a clock gate    1.211 (5,112)     0.398 (5,645)
clock buffers                2.533 (431)       2.698 (569)
synthesized logic            3.203 (17,814)    0.422 (11,369)
repair buffers and gates     1.319 (4,484)     0.954 (4,931)
wire repeaters               none              1.590 (4,753)
lockup latches               0.018 (24)        0.149 (231)
hold buffers                 0.055 (6,429)     0.018 (3,935)
port buffers                 0.047 (321)       0.025 (860)
clock gates                  0.015 (19)        0.023 (20)
===========================  ================  ================

Flops on the free clock are the largest item of both levels' logic. Their clock pins cost about
1.2 to 1.6 uW per flop whether or not the data changes, while a flop behind a clock gate costs
0.24 uW in the slice and 0.07 uW at the top. "Enable" flops below hold their value through a
multiplexer and are clocked every cycle:

=============  =========================  =========================
clocking       slice                      engine top
=============  =========================  =========================
every cycle    3,216 flops, 5.277 mW,     1,515 flops, 1.806 mW,
               1.64 uW each               1.19 uW each
enable         1,122 flops, 1.392 mW,     1,893 flops, 2.025 mW,
               1.24 uW each               1.07 uW each
gated          5,112 flops, 1.211 mW,     5,645 flops, 0.398 mW,
               0.24 uW each               0.07 uW each
=============  =========================  =========================

The largest register groups (the name with its indices dropped):

==========================================  =====  ===========  ======  =======
slice group                                 flops  clocking     mW      uW/flop
==========================================  =====  ===========  ======  =======
``data_q``                                  512    every cycle  0.678   1.32
``u_value_accum.g_group.sums``              2,176  gated        0.641   0.29
``u_drain.g_group.sums``                    2,176  gated        0.529   0.24
``u_value_accum.term_q``                    208    every cycle  0.458   2.20
``query_delay``                             192    every cycle  0.397   2.07
``u_value_accum.product_q``                 168    every cycle  0.300   1.79
``u_score_array.aligned_q``                 114    every cycle  0.221   1.94
``u_score_array.g_aligned.g_trimmed.kept``  112    every cycle  0.206   1.84
``u_kv_store.u_*.func_read_data``, mean     128    enable       0.159   1.24
``u_kv_store.value_pick``                   64     every cycle  0.148   2.31
``u_kv_store.key_pick``                     64     every cycle  0.122   1.91
==========================================  =====  ===========  ======  =======

==========================================  =====  ===========  ======  =======
engine top group                            flops  clocking     mW      uW/flop
==========================================  =====  ===========  ======  =======
``u_reduce.g_bus.u_delay.stage``            420    every cycle  0.524   1.25
``u_link_tx.me_data``                       256    enable       0.339   1.32
``u_grad_pack.lane``                        256    enable       0.300   1.17
``u_reduce.lane``                           256    enable       0.297   1.16
``u_load_unit.rb_group``                    64     gated        0.260   4.06
``u_grad_pack.g_bus.u_delay.stage``         192    every cycle  0.246   1.28
``u_qdo_store.u_*.func_read_data``, mean    128    enable       0.161   1.25
``u_collar_bus.g_slice.u_out.stage``        104    every cycle  0.126   1.21
``u_collar_bus.g_slice.u_back.stage``       96     every cycle  0.116   1.21
``u_load_unit.beat_data``                   512    gated        0.047   0.09
==========================================  =====  ===========  ======  =======

The slice's load register ``data_q`` (512 flops) and the query delay line take 1.08 mW of each
slice on the free clock, and the memories' read registers another 1.27 mW through their enable
multiplexers. At the top the delay lines of ``u_reduce`` and ``u_grad_pack`` and the 256-bit
output and lane registers take 1.71 mW. These are the first candidates for clock gates, where the
data is valid in fewer than every cycle. ``u_load_unit.rb_group`` is gated but costs 4 uW per flop
because it toggles with the load stream.

By unit, with the logic given to the unit that it feeds (mW; the slice's memories belong to
``u_kv_store``):

==================  =========  =======
slice unit          registers  logic
==================  =========  =======
``u_kv_store``      1.839      0.166
``u_value_accum``   1.720      1.283
``u_score_array``   1.189      1.233
``u_drain``         0.542      1.342
the slice's own     1.210      0.273
``u_grad_unit``     0.942      0.181
``u_sigmoid_unit``  0.272      0.038
``u_slice_ctrl``    0.181      0.013
==================  =========  =======

==================  =========  =======
engine top unit     registers  logic
==================  =========  =======
``u_reduce``        1.293      0.013
``u_qdo_store``     0.796      0.158
``u_grad_pack``     0.589      0.060
``u_link_tx``       0.432      0.032
``u_load_unit``     0.409      0.382
``u_collar_bus``    0.327      0.002
nine others         0.405      0.049
==================  =========  =======

The rest lies outside any data path: clock buffers (2.533 and 2.698 mW), and at the top 1.411 mW
of wire repeaters and 0.764 mW of repair buffers on nets that feed no register's data pin (scan,
scan enable, resets, slice ports are counted as data).

Cells by origin
---------------

``make cell-growth`` on the same build (``scripts/cell_growth.tcl``, spares under ``other``
with the slice's 316 port buffers, which the script does not yet name)::

    slice       synth  resized   hold   wire  repair  clock  port  lockup  tie  other  removed  total
    floorplan   27665        0      0      0       0      0     0       0    0      0        0  27665
    place       24066     3418      0      0    3429      0     5      24   41    738      181  31721
    cts         23739     3568   2525      0    4792    431     5      24   41    738      358  35863
    groute      23785     3499   4624      0    4484    431     5      24   41   1054      381  37947
    final       23785     3499   6429      0    4484    431     5      24   41   1054      381  39752

    engine      synth  resized   hold   wire  repair  clock  port  lockup  tie  other  removed  total
    floorplan   20890        0      0      0       0      0     0       0    0      0        0  20890
    place       18729     1832      0      0    6757      0   984     125   70   1170      329  29667
    cts         18486     1997   1783   2652    5105    569   877     191   70   1170      407  32900
    groute      18248     2235   3930   4753    4923    569   860     191   70   1171      407  36950
    final       18248     2235   3935   4753    4930    569   860     191   70   1171      407  36962

Cell area of the final databases in um2 (spares included in ``other``):

=======  ======  =======  =====  =====  ======  =====  =====  ======  =====  =====  =======
level    synth   resized  hold   wire   repair  clock  port   lockup  tie    other  total
=======  ======  =======  =====  =====  ======  =====  =====  ======  =====  =====  =======
slice    4936.7  410.0    392.7  0.0    327.8   73.1   0.4    5.3     1.8    113.9  6261.7
engine   4238.0  207.1    266.5  517.9  501.8   123.3  60.8   41.9    3.1    144.2  6104.6
=======  ======  =======  =====  =====  ======  =====  =====  ======  =====  =====  =======

The slice's hold buffers (6,429) outnumber every other added kind, and route adds 1,805 of them
after global routing. At the top the wire repeaters are the largest added kind by area.

Setup margins at SS
-------------------

``scripts/slack_profile.tcl`` counts the endpoints below each slack in func mode at SS. The flow's
``final.spef`` and the sign-off's ``parasitics/SS.spef`` were both read; bist is timed exactly as
func and gives the same figures. The engine's 40 scan entry latches (``scan_lockup_in``) read
0.0 ps from time borrowing and are among the endpoints counted.

=====================  ===========  ===========  ===========  ===========
endpoints below        slice,       slice,       engine,      engine,
                       flow         sign-off     flow         sign-off
=====================  ===========  ===========  ===========  ===========
0 ps                   0            0            0            0
25 ps                  0            0            43           41
50 ps                  6            5            48           46
100 ps                 482          358          158          124
worst                  32.5         36.1         0.0 (latch)  0.0 (latch)
=====================  ===========  ===========  ===========  ===========

Below 50 ps the slice has ``u_sigmoid_unit.p`` (32.5 ps), ``u_grad_unit.product`` (35.5),
``u_grad_unit.resolve_low_q`` and one ``data_q`` bit. The top has, besides the latches,
``u_reduce.u_round.pair_high_less`` (17.7 ps), two ``u_slice0`` row-bus input pins (17.3),
``u_link_tx.credit_in`` (29.1) and ``u_bist_ctrl.collar_valid`` (46.3).

The memories' paths have wide margins. The worst setup slack at SS, in func and bist alike (ps):

==================================  ===============  ===============
path                                slice, flow /    engine, flow /
                                    sign-off         sign-off
==================================  ===============  ===============
from a memory's ``rd_out``          595.6 / 595.6    518.0 / 520.1
into a memory's inputs              131.8 / 147.1    101.4 / 111.4
==================================  ===============  ===============

Every ``rd_out`` path ends at the memory's own ``func_read_data`` register, so the read side has
over 500 ps to give. The worst input paths run from ``u_kv_store.u_value1.mode_q`` to ``wd_in``
in the slice and from ``u_qdo_store.write_data`` to ``wd_in`` at the top.

Hold buffers
------------

``scripts/hold_strings.tcl`` follows each string of ``hold<N>`` cells to the pin it ends at. A
string also starts again after a net where it branches. It reads the final database in the
layout's own mode (``flow``, which times shift and func paths together) at FF with the flow's
extraction.

===============  ==================  ==================
string end       slice strings       engine strings
                 (cells)             (cells)
===============  ==================  ==================
scan SI          4,399 (5,062)       1,211 (1,624)
flop D           259 (325)           797 (1,691)
memory pin       806 (902)           86 (98)
lockup latch     1 (1)               44 (65)
other cell       9 (9)               292 (371)
several loads    130 (130)           58 (86)
all              5,604 (6,429)       2,488 (3,935)
===============  ==================  ==================

No string ends at a slice port or at a level port. At the top the "other" ends are repair
buffers, input buffers, wire repeaters and logic gates. Of the scan strings, the launching and
capturing flops sit on the same clock leaf buffer in 4 of 4,399 in the slice and 2 of 1,211 at
the top, because the chains are stitched in placement order across the leaf clusters.

The hold slack that a hop would have without its string is estimated as its present slack less
the delay from the string's first input to its end. That delay includes the wire after the last
buffer, which would remain, so the estimate is low by that wire's delay. The repair keeps 10 ps
in hand in the slice (``hold_margin``) and 3 ps at the top:

==================  ===============  ===============  ===============  ===============
slack estimated     slice SI         slice D          engine SI        engine D
without the string  strings (cells)  strings (cells)  strings (cells)  strings (cells)
==================  ===============  ===============  ===============  ===============
below 0 ps          203 (445)        48 (95)          123 (254)        561 (1,155)
0 to 5 ps           495 (868)        8 (8)            374 (607)        1 (3)
5 to 10 ps          2,141 (2,189)    24 (38)          563 (602)        3 (4)
10 ps or more       1,560 (1,560)    179 (184)        151 (161)        232 (529)
==================  ===============  ===============  ===============  ===============

In the slice 2,636 scan strings (3,057 cells) would meet hold without their buffers and only
miss the 10 ps margin (median +8.9 ps), and 1,560 would keep the margin in full on the final
wires. Most of them were placed by the repairs after the clock tree and after global routing,
which work on estimated wires. Scan hops kept within one leaf cluster, or a smaller margin on
shift paths alone, could remove most of the 5,062 cells of the slice's scan strings. At the top
561 ``D`` strings (1,155 cells) are needed. For most of them the launch point lies more than four
buffers back or at a port, and we did not trace them further.

Wire repeaters at the top
-------------------------

The 50 um wire limit (``max_wire_length`` in ``flow/attn_engine/setup.tcl``, runs/22) leaves
4,753 ``max_length<N>`` cells at the top: 517.9 um2 (8.5% of the top's cell area) and 1.590 mW
(15.7% of its logic power). ``scripts/wire_repeaters.tcl`` follows each tree of repeaters from
its first driver and reports the routed wire of the tree, the worst slew in it and the worst
setup slack at its loads, in func at SS with the flow's extraction:

==================  =====  =========  ========  ===============
worst slack         trees  repeaters  area um2  mean wire (um)
==================  =====  =========  ========  ===============
200 ps or more      1,691  2,677      263.6     118
50 to 200 ps        971    2,021      248.7     186
under 50 ps         5      10         1.0       187
no timed load       27     45         4.7       172
==================  =====  =========  ========  ===============

By load, 812 trees (1,978 repeaters, mean 214 um) feed slice ports, mostly the row bus with 50 to
200 ps in hand, and 1,524 trees (2,208 repeaters, mean 110 um) feed logic, most with over 200 ps.
The worst slew in any tree is 287 ps. 79 trees (84 repeaters) end up with less than 50 um of wire
in all, since the repair cut them on estimates before routing. On the trees with 200 ps or more
in hand the repeaters serve only the slew limit and the sign-off's extraction (runs/22). That is
where a longer limit for nets with slack in hand, or a smaller repeater, could save most of
2,677 cells. The slice-port trees should keep the 50 um limit.

Two traces
----------

**Slice SLVT share, 6.9% to 11.5%.** ``scripts/cell_masters.tcl`` lists every cell of a stage's
database with its master, and the two builds were compared stage by stage (spares left out):

=========  ================  ================
stage      1.0 SLVT cells    1.1 SLVT cells
=========  ================  ================
floorplan  1,011 (3.7%)      1,011 (3.7%)
place      3,188 (10.2%)     3,373 (10.9%)
cts        3,975 (11.6%)     4,690 (13.4%)
groute     2,578 (7.2%)      4,465 (12.0%)
final      2,569 (6.9%)      4,465 (11.5%)
=========  ================  ================

Both builds peak after the clock tree step, and the difference is made at global routing. In
release 1.0 the repair after global routing started from -30.4 ps setup, rebuilt 159 cones and gave back 1,397
SLVT cells: 748 ``rebuffer`` cells were removed and 673 moved to LVT. In release 1.1 it started
from -5.4 ps, rebuilt 20 cones, gave back 225 and added 265 new SLVT ``rebuffer`` cells. Of the
1,896 more SLVT cells in the final 1.1 slice, 1,260 are repair cells, 440 synthesized logic, 122
clock buffers (431 against 309, every clock buffer is SLVT) and 67 flops. The spare cells and the
port buffers themselves are not SLVT. So the rise follows from how much the global-route repair
restructured in each build, not from a cell that the spares needed. We did not find why the 1.1
placement reached global routing closer to met timing.

**Engine shift slack, 664.7 to 404.9 ps.** Both figures are the same path, which is not a shift
path. It is the crossing from ``u_bist_ctrl.busy`` (clk) to ``u_tap.u_busy_sync.meta`` (tck)
under the 1 ns ``set_max_delay`` between clocks, which holds in every mode. In func it hides
behind the 17.3 ps paths, while in shift the 10 ns cycle leaves it worst. In 1.0 the wire went
through one ``BUFx2`` repeater::

    u_bist_ctrl.busy$_DFFE_PP_/QN   97.9   _33114_/Y (INVx1)            81.2
    max_length13837/Y (BUFx2)       94.5   _33129_/Y (AND2x2)           48.1   arrival 321.7

In 1.1 the same wire takes two wire repeaters and three load buffers, three of them the kit's
delay cells (``HB1xp67``)::

    u_bist_ctrl.busy$_DFFE_PP_/QN   98.9   _33141_/Y (INVx1)            47.5
    max_length20607/Y (HB1xp67)    136.7   load_slew10559/Y (BUFx3)     78.0
    load_slew9420/Y (HB1xp67)       33.5   load_slew18212/Y (BUFx10)    42.5
    max_length16899/Y (HB1xp67)    112.7   _33156_/Y (AND2x2)           25.1   arrival 575.3

The two ``max_length`` delay cells alone cost 249 ps. The clock tree step frees the delay cells
for hold repair and the repair then takes them as its smallest buffers (runs/22). The companion
path from ``u_bist_ctrl.done`` reads 596.7 ps in 1.1 and 738.6 ps in 1.0. The margin is still
404.9 ps against a 1 ns bound.

Scripts
-------

=================================  ====================================================
script                             result
=================================  ====================================================
``scripts/power_breakdown.py``     power by check figure, cell kind, unit and register
                                   group, with clocking per flop
``scripts/slack_profile.tcl``      endpoints near zero and memory path slack, one mode
``scripts/hold_strings.tcl``       hold strings by end, with a table per string
``scripts/wire_repeaters.tcl``     wire repeater trees by slack, with a table per tree
``scripts/cell_masters.tcl``       every cell of a database with its master
=================================  ====================================================

Not computed
------------

- The hold estimate does not retime the hop with its buffers removed. It subtracts their delay
  from today's slack at FF in the layout's own mode and does not look at SS or at the sign-off's
  extraction.
- The wire repeater trees give no slew for the net without its repeaters, so the saving from a
  longer limit is not known until a build with it is run.
- The power of unnamed logic per unit rests on the nearest-register assignment. Logic on scan,
  scan-enable and reset nets is counted apart.
- Clock power was not split by unit or by gated branch. The sign-off's workload is the only
  activity used.
- The cause of the 1.1 slice reaching global routing at -5.4 ps (against -30.4 ps) was not traced.
