First synthesis and the array width
===================================

We synthesized both levels at the slow corner with every register kept, once
for each array width the requirements accept (8, 16 and 32), from the RTL of
commit 27e40a4. The top was synthesized with the slice as a black box, so its
count is the top's own logic. Cell counts are before scan insertion and
repair.

=========== ============ ================ ========== ============ =============
ARRAY_WIDTH Slice cells  Slice registers  Slice      Top cells    Row interval
                                          logic um²               fwd / bwd
=========== ============ ================ ========== ============ =============
8           27,673       9,450            4,442      20,866       2,048 / 4,096
16          35,410       10,396           5,484      21,209       1,024 / 2,048
32          49,662       12,638           7,619      20,993       512 / 1,024
=========== ============ ================ ========== ============ =============

Slice logic area excludes the eight memories (11,236 um²). Row intervals are
for 1,024 keys and come from the workload run at 16; at 8 and 32 they follow
from the slot length (64 / ARRAY_WIDTH cycles forward), as the top's own
smoke runs at those widths showed.

Width 8 comes nearest the slice estimate of 27,000 cells, but its rows take
2,048 and 4,096 cycles, twice the 1,024 and 2,048 that the requirements give
for 16. Reading those as fixed, only 16 and 32 met the throughput, and 16 is
the nearer of the two, so the design first stayed at 16 and every later run
record up to runs/19 is at 16. The top's count hardly moves with the width.

Both levels are over their estimates at 16: the slice by 31% and the top by
33%. The registers explain most of it. The slice has 10,400 flops against the
plan's 6,000: beside the 64 running sums (2,240) and the drain register
(2,247), the collars' read registers take 1,024, the write-data stage 512,
the query delay 384 and the row-bus input register 512. At the top, the
output FIFO (16 beats of 272 bits) alone is 4,352 flops. The sign-off size
check allows 1.5 times the locked counts (54,000 and 32,000), so neither is
near that bar, but the floorplan was sized from these numbers and not from
the plan's (see the placement record).

The width is now 8 (commit ea1dcd8). The requirements accept 8 to 32 with the
throughput scaling in proportion, so 2,048 and 4,096 cycles are what they ask
of a width of 8, and 8 is the width that comes nearest the size estimates: a
slice of 27,673 cells against 27,000, and an engine of about 131,500 cells
against 124,000, where 16 gives 35,410 and about 162,800. The workload run at 8
measures the intervals directly:

.. code-block:: text

   workload   pass   FIGURE fwd_row_cycles 2048 FIGURE bwd_row_cycles 4096

The slice's outline and the engine's follow from the figures at 8 as the
specification derives them (4,442 um² of logic, 5,131 um² with scan flops,
5,650 um² planned). No later run record is at 8 yet.

First placement
---------------

At the width of 16, both levels were then placed on their floorplans with
scan flops swapped in, and timed at SS with the 5% derate and the
uncertainty, with estimated wires (the engine with the slice's
placement-stage abstract):

========= =============== ===============
Mode      Slice WNS       Engine WNS
========= =============== ===============
func      +24.4 ps        +59.9 ps
shift     +3,733 ps       +357.6 ps
capture   +24.4 ps        +59.9 ps
bist      +24.4 ps        +59.9 ps
========= =============== ===============

TNS was zero in every mode, so no long path needed an RTL change at this
stage; the bar was −50 ps. The slice placed at 51.8% utilization. The later
records follow the same levels through scan, clock tree and routing.
