Engine growth, the wire limit and slack between registers
=========================================================

At array width 8 the top grows from 20,877 synthesized cells to 38,531 in its final database,
against 27,665 to 37,477 in the slice. ``make cell-growth LEVEL=attn_engine`` counts each
stage's database by kind (``scripts/cell_growth.tcl``): cells that synthesis made, resized or
not, and the cells that each step adds, told apart by the names that the step gives them. Taps
and endcaps are counted apart, fill is left out.

Where the top's cells come from
-------------------------------

Cells of the engine's current width-8 build (``resized`` are synthesized cells on another master,
a scan flop in place of its flop not counted; ``wire`` are the repeaters of the wire limit,
``repair`` the slew, load and setup buffers and remapped gates)::

    stage       synth  resized   hold   wire  repair  clock  port  lockup  tie  removed   total
    floorplan   20877        0      0      0       0      0     0       0    0        0   20877
    place       18729     1833      0      0    7711      0   986     111    6      315   29376
    cts         18662     1838   1678   4352    4793    605   802     185    6      377   32921
    groute      18212     2288   5018   7128    4292    605   795     185    6      377   38529
    final       18212     2288   5020   7128    4292    605   795     185    6      377   38531

The wire limit alone adds 7,128 cells (634 um2, 10.5% of the cell area), more than hold (5,020)
or the other repairs (4,292). Of those repeaters 2,382 are the kit's delay cells
(``HB*xp67``): the clock tree step frees them for hold repair before it calls
``repair_design``, and repair then takes them as its smallest buffers. The slice adds no wire
repeaters and about as many hold cells (5,853).

Why the sign-off reads some wires slower
----------------------------------------

The flow's parasitics and the sign-off's agree net by net in total resistance within 2.5%, and
the sign-off's capacitance is 5 to 10% lower. They differ in where the capacitance sits. The
sign-off's extraction gives each straight piece of metal one resistor and puts all the coupling
capacitance of that piece on its far node, while the flow's extraction spreads it along the
piece. On a short piece this changes nothing. On a long straight run beside a parallel bus, most
of a net's capacitance is coupling, and the far-end delay nearly doubles.

An example from the width-16 layout of runs/19 is net3486 (``rebuffer3486`` to
``load_slew11332/A``), read in one timing session with each SPEF:

===========================  ====================  ====================
figure                       flow's extraction     sign-off's extraction
===========================  ====================  ====================
resistance, driver to load   3,482 Ohm             3,487 Ohm
capacitance                  34.5 fF               33.5 fF
nodes                        72                    6
largest resistor             50 Ohm                3,321 Ohm
Elmore delay to the load     60 ps                 105 ps
slew at load_slew11332/A     0.167 ns              0.268 ns
===========================  ====================  ====================

In the sign-off's SPEF the 3,321 Ohm piece carries 28.1 fF of coupling on its far node alone.
This is the pattern of runs/18, where one scan hop had the same 3.7 kOhm and 41 fF in both
extractions and read 0.21 ns against 0.33 ns. Over every cell pin of that layout with more than
0.1 ns of slew, the ratio of the sign-off's slew to the flow's depends on the net's longest
resistor in the sign-off's SPEF:

==================  ======  ==============  ==========  ==========
longest resistor    pins    median ratio    90th pct.   largest
==================  ======  ==============  ==========  ==========
under 250 Ohm       14,450  0.966           0.988       1.143
250 to 1,000 Ohm     2,645  0.956           1.017       1.288
1 to 2 kOhm             82  1.013           1.289       1.447
over 2 kOhm             54  1.332           1.604       1.844
==================  ======  ==============  ==========  ==========

For pins above 0.2 ns in the sign-off (268 pins) on nets whose pieces stay under 1 kOhm, the
ratio is at most 1.075. The delay calculation, the pin capacitances, the slew at the driver's
input and the corner do not contribute: in one session the two SPEFs give the same driver input
slew (22.5 ps) and, for the layout's worst pin ``max_length38412/A``, 0.3155 ns and 0.3188 ns.

Repair before routing works on estimates, which miss the lumping and some of the routes too. On
a width-8 build the global-route estimate with the kit's wire values matched the extraction in
median (C 0.95 to 1.0, R 0.86 to 1.07 of the estimate), but for nets of over 25 fF the routed
resistance was up to 1.5 times the estimate (90th percentile), where the router took long nets
through the south strip on M2 and M3 with a via every micron or two. The repair on the extracted
parasitics after detailed routing does see the routed wires, but until now it kept no slew
margin.

The change
----------

The routed-wire repair now keeps 8% of each slew limit in hand on the flow's extraction
(``routed_slew_margin`` in ``flow/attn_engine/setup.tcl``, passed to its design-rule repair),
which covers the 1.075 measured above for nets without a long piece. The wire limit is set from
that same 1 kOhm piece: the extraction's M4 and M5, which carry the top's long wires, have 18 and
19 Ohm/um, so a 50 um wire stays under 1 kOhm and the limit goes from 35 to 50 um. Nets that
cross a slice or a memory column cannot be cut at all (there is no room for a repeater), and
they keep their long pieces whatever the limit.

Three builds at width 8 from the same placement, each run with ``signoff run --only electrical``
on its own copy of the project:

=================================  ==============  ==============  ==============
figure (engine, final)             35 um, before   35 um, 8%       50 um, 8%
=================================  ==============  ==============  ==============
cells                              38,531          38,534          36,757
wire repeaters                     7,128           7,128           5,063
of them delay cells                2,382           2,383           1,023
hold cells                         5,020           5,020           4,427
other repair cells                 4,292           4,295           5,036
cell area                          6,023.6 um2     6,023.8 um2     5,912.9 um2
power, TT, default activity        50.37 mW        50.37 mW        50.16 mW
setup WNS, every mode, SS and FF   -0.0 ps         -0.0 ps         -0.0 ps
between registers, func SS / FF    21.6 / 373.8    21.6 / 373.8    33.3 / 371.4
hold, SS / FF                      17.1 / 3.8      17.1 / 3.8      12.2 / 4.0
shift WNS, SS                      525.7 ps        525.7 ps        593.2 ps
worst slew, flow's extraction      0.282 ns        0.282 ns        0.291 ns
worst slew, sign-off's extraction  not run         0.280 ns        0.295 ns
sign-off electrical                not run         pass (25/25)    pass (25/25)
=================================  ==============  ==============  ==============

The power is the flow's ``report_power`` on its own parasitics with the default activity, for
comparison only. The second column is the first with three buffers and two resized cells from
the routed repair's margin. With the wire limit at 50 um the top has 1,774 fewer cells (4.6%),
110.7 um2 less cell area and 0.21 mW less power, and the worst path between registers gains
11.7 ps. Hold at SS keeps 4.9 ps less in hand. Hold cells are 5.10% of the cell area and SLVT
cells 21.3% (``make check-cells``), and the sign-off's worst slew at FF is 0.2635 ns.

The worst pin in the sign-off is then ``rebuffer19007/A`` at 0.2946 ns, at the end of a single
run of 172 um on M7 over a slice (2.4 kOhm), which the flow's extraction reads at 0.174 ns. No
margin on the flow's extraction reaches such a net. The 50 um limit keeps every net that can be
cut under 1 kOhm, and for the nets that cross a block the sign-off run remains the check.

A build with no wire limit at all (8% routed margin) stopped at global routing, at -54.2 ps
setup against the -20 ps floor. The failing paths run from ``rst_n`` to the BIST controller under
their 1 ns maximum delay, padded with hold cells for the reset's removal check in the layout's
own mode.

Slack between registers
-----------------------

Setup in every functional mode reads 0.0 ps at the top, which is the time borrowed through the
scan entry latches. ``build/<level>/reports/final_timing.txt`` now has a last column with the
worst setup slack from a register's clock pin to a register's data pin, memories and slices
counted as registers and latches left out at both ends. On the same build (35 um, before)::

    mode     corner  WNS (ps)    TNS (ps) hold (ps) reg WNS (ps)
    func     ss          -0.0         0.0      17.1         21.6
    func     ff          -0.0         0.0       3.8        373.8
    shift    ss         525.7         0.0      17.1        525.7
    shift    ff         772.3         0.0       3.8        792.7
    capture  ss          -0.0         0.0      17.1         21.7
    capture  ff          -0.0         0.0       3.8        373.8
    bist     ss          -0.0         0.0      17.1         21.6
    bist     ff          -0.0         0.0       3.8        373.8

``make worst-paths`` lists the five worst setup paths at SS in func mode, of all paths and of
those between registers, with the module instance at each end, for each level and for the engine
flat (``reports/worst_paths.txt`` of each level and ``reports/flat_worst_paths.txt``). All five
worst paths of the top end at scan entry latches. Between registers, the engine flat gives::

    rank slack (ps)  start unit                   end unit                     startpoint / endpoint
    1          21.6  u_pass_seq                   u_qdo_store                  u_pass_seq.slot[0]$_DFFE_PP_/QN
                                                                               u_qdo_store.enable[0]$_DFF_P_/D
    2          24.4  u_pass_seq                   u_qdo_store                  u_pass_seq.slot[0]$_DFFE_PP_/QN
                                                                               u_qdo_store.enable[1]$_DFF_P_/D
    3          25.8  u_grad_pack                  u_grad_pack                  u_grad_pack.row[0]$_DFFE_PP_/QN
                                                                               u_grad_pack.row[6]$_DFFE_PP_/D
    4          39.2  u_slice0.u_sigmoid_unit      u_slice0.u_sigmoid_unit      u_slice0/u_sigmoid_unit.fit_sum_q[7]$_DFF_P_/QN
                                                                               u_slice0/u_sigmoid_unit.p[16]$_DFF_P_/D
    5          39.2  u_slice1.u_sigmoid_unit      u_slice1.u_sigmoid_unit      u_slice1/u_sigmoid_unit.fit_sum_q[7]$_DFF_P_/QN
                                                                               u_slice1/u_sigmoid_unit.p[16]$_DFF_P_/D

Open items
----------

- The sign-off's extraction of one earlier width-8 layout wrote net ``_09054_``
  (``max_length29211`` to ``u_slice0/ps_valid``) with an empty connection list, and its timer
  stopped on that SPEF (STA-1670, a syntax error), so the electrical check could not run there.
  The two layouts of this record read cleanly. The cause was not looked into.
- Only the electrical check of the sign-off was run on these builds. Its timing reports for func
  at SS give 0.0 ps setup (the latches) and 15.4 ps hold with the 50 um limit, 17.1 ps with 35 um.
- The delay cells among the wire repeaters and the scan_en tree, whose 410 buffers do not
  survive the placement step's repair, were not changed.
