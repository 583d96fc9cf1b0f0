Engine hold cells at global route
=================================

After the tree the engine holds 5,312 hold cells (6.6% of cell area), and hold repair on the
global routes adds 8,255 more, up to 14.1%. We traced every scan hop between the top's own flops
back to its launching flop and compared the clock arrivals of the two flops before and after
global routing.

Cause
-----

Of the 8,948 hops, 5,671 join flops under different clock gates, because the chains are stitched
by placement and the link buffer's sixteen entries (one gate each) lie interleaved bit by bit in
the south strip. After the tree those hops are balanced within 21 ps. On the global routes the
late side grows to 78 ps, and 1,536 of the 1,539 hops short of hold are such hops. Hops within one
leaf never fail, and hops that are long or cross into the east column play no part (83% of the
failing hops lie in the south strip and 17% in the east column, and all but 3 are under
10 um)::

    u_link_tx.g_entry[2].stored[130] -> u_link_tx.g_entry[0].stored[130], FF, 1 um apart
                              after the tree    global route
    launch clock at CLK           205.3 ps        245.1 ps
    capture clock at CLK          246.9 ps        369.0 ps
    hold slack                    +21.0 ps        -57.5 ps

The capture side sits under a gate that stands at x = 493 um while its registers lie between 515
and 640 um, so its branch runs on long single-driver wires (``clknet_0__09806_``: 11.3 ps after the tree, 38.7 ps on the global
route). The placement estimate prices clock wires by their routing layers and ignores
set_wire_rc -clock. On the clock nets whose delay grew by more than 5 ps, it came out 1.5 times
short in the median and up to 3.5 times short on the longest trunks. Branches that were balanced with buffers keep their
delay, and those balanced with wire arrive late.

Fixes tried
-----------

After the tree, each run of flops between two other chain elements is stitched again so that
neighbours share a leaf, or at least a clock gate. The run's entry net and its last flop stay as
they are, because repair has buffered some last flops' outputs into functional loads. The first
version of the walk left 717 hops over 20 um, and each of those got a lockup latch. The second
version keeps every hop within 15 um and is the one kept (``scan_restitch_by_leaf``). With it,
same-leaf hops rise from 3,160 to 5,313 and cross-gate hops fall to 3,013, which still drift by up
to 68 ps.

As a second change, we tried splitting the tree's long wires (-distance_between_buffers 60).
It added 208 clock buffers and 55 ps of insertion delay, and it made hold worse. We dropped it.

================================  ==========  ===========  ===========  ===========
figure (engine, global route)     before      leaf walk 1  leaf walk 2  buffers 60
================================  ==========  ===========  ===========  ===========
hold cells after the tree         5,312       2,312        3,103        5,607
hold cells after repair           13,806      7,817        11,054       14,166
hold cell area                    14.10 %     8.22 %       11.63 %      not written
lockup latches                    161         878          256          161
cell area                         6,719 um2   6,378 um2    6,273 um2    not written
setup WNS before repair           -235.4 ps   -239.2 ps    -155.9 ps    -224.9 ps
hold WNS before repair            -116.2 ps   -171.6 ps    -152.4 ps    -131.5 ps
hold WNS after repair             -8.5 ps     -27.4 ps     +0.8 ps      -41.2 ps
================================  ==========  ===========  ===========  ===========

The kept walk saves 2,750 hold cells and 446 um2 of cell area, but the engine still misses the
10% target. The first walk meets it only by swapping hold cells for 717 lockup latches. Its worst
hold path, from a ring_clk flop to scan_out[39], failed the -20 ps floor for detailed routing.
The output budget there counts from a register under one of the drifting gates. Both walks pass
the scan check at global route (no hop over 25 um, balance +0.06%).

Not checked: detailed routing, extraction and sign-off with either walk. Each variant was run
once. The remaining cross-gate hops would go if the link buffer's entries were stitched by gate
at placement, or if the drift were cut where it starts, at the gates that stand far from their
registers. Neither was tried.

These runs were made on a copy of commit 89f2b98's flow, and the walk is not
part of the committed flow yet, since it does not reach the target and was
not carried through routing. The engine's figures in the README come from
the committed flow (14.1%).
