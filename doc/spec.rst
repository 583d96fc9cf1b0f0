Craiova-ATTN specification
==========================

Craiova-ATTN computes sigmoid attention for one head at a time, beside one
matrix engine of a vision-transformer training chip. For every query row q and
key k it forms the score s = q·k, takes p = sigmoid(s·2^scale + bias), and adds
p·v into 64 running sums. Softmax would need a row maximum and a denominator;
the sigmoid needs neither, so each of the four slices sums its own quarter of
the keys and the top simply adds the four partial results. In backward mode
the slices recompute p, form dP = dO·v on the same multipliers, and emit the
score gradient dS = dP·p·(1−p) in BF16. The matrix engine does the rest of the
backward pass.

The block is built in ASAP7 at 1.0 GHz as two levels: the partition
``attn_slice``, hardened once and placed four times (``u_slice0`` to
``u_slice3``, west to east), and the top ``attn_engine``. The ports, the load
stream, the link, the registers, the TAP and the reset rules are in
``doc/interface.rst``.

Data flow
---------

A key row of 64 FP8 values is 512 bits. Key k is kept in slice k mod 4 at slice
address k div 4, so every slice stays busy for any key count from 1 to 1,024.
Each slice holds K and V in four 256x128 macros each, and macro m holds
elements 16m to 16m+15 of every key at the key's address. A load beat
therefore writes all four macros of one store in one cycle.

The array multiplies ARRAY_WIDTH = 8 element pairs a cycle, so a row is
handled in G = 64 / ARRAY_WIDTH = 8 groups, group g holding elements 8g to
8g+7. The width was planned at 16 and set to 8 after the first synthesis
(runs/00). A group is half a macro word, the low half for an even g and the
high half for an odd g. The slice reads macro g div 2 for the even group only
and takes the odd group from the same read, which the collar's read register
holds until the next read of that macro. Each store therefore reads one macro
every other cycle during a pass.

The top holds 128 query rows (E4M3) and 128 output-gradient rows (E5M2) in two
macros each. During a pass it reads one 64-bit group of the current query row
each cycle (half of a 128-bit macro word) and broadcasts it on the row bus,
together with a slot strobe. A slot is one key per slice. The slice multiplies
the group with the matching group of its key and sums the products over the G
cycles of the slot. The slice has no key loop of its own: it advances one slot
per strobe, so the top alone decides the order and the pace.

================== ============================================================
Unit               Function
================== ============================================================
kv_store           K and V stores, eight macros behind BIST collars; read data
                   is registered once before use and serves two groups
score_array        ARRAY_WIDTH FP8 products a cycle, exact fixed-point sum,
                   accumulated over G cycles into one 57-bit score
sigmoid_unit       x = s·2^scale + bias and the piecewise-linear sigmoid
value_accum        ARRAY_WIDTH products p·v a cycle into 64 running sums in flops
drain              copies the 64 sums at row end and sends one a cycle on the
                   partial bus while the next row accumulates
grad_unit          dS = dP·p·(1−p) rounded to BF16, one per backward slot
slice_ctrl         slot address, phase and the tags that travel with the data
load_unit          input and ready registers of the load stream, K and V rows
                   onto the row bus, Q and dO rows into the top's stores
qdo_store          Q and dO stores, four macros behind BIST collars
pass_seq           the pass: rows, slots, query and dO groups, output credit room
reduce             the four partial buses summed exactly and rounded to BF16
grad_pack          sixteen dS values a link beat, in key order
link_tx            output FIFO, credit counter and the link registers
ring_node,         register ring node, SCALE and the per-head BIAS table
cfg_regs
tap, bist_ctrl     IEEE 1149.1 TAP and the March C- controller
================== ============================================================

Passes and throughput
---------------------

A pass runs R query rows against N keys, both given in the pass command. Rows
follow each other with no gap, so the pipeline fill is paid once a pass.

Forward, a slot takes G cycles and a row takes max(G·ceil(N/4), 64) cycles. The
lower bound of 64 exists because the drain sends one sum a cycle: a row must not
end before the previous row's 64 sums have left the drain register. Backward, a
slot takes 2G cycles (q·k, then dO·v) and a row 2G·ceil(N/4) cycles.

With 1,024 keys at ARRAY_WIDTH 8 the interval between rows is therefore 2,048
cycles forward and 4,096 backward. The requirements give 1,024 and 2,048 for
the planned width of 16 and scale them in proportion to the width. This
steady-state interval is the throughput figure; the testbench's workload run
measures it between the first output beats of consecutive rows of an 8-row
pass. A forward row of up to 32 keys still lasts 64 cycles, so short rows run
at one row per 64 cycles. For example 29 to 32 keys fill exactly 64 cycles
with slots, and 33 keys take 72.

The fill is the time from the cycle in which the pass command is accepted to
the first beat on the link, with credits available:

=============================== =================================================
Pass                            First beat after the command
=============================== =================================================
forward, N = 1,024              2,113 to 2,116 cycles (the first row's 2,048
                                cycles, then the drain and the reduction)
forward, N = 1                  73 to 76 cycles
forward, N = 32                 129 to 132 cycles
backward, N of 16 or more       119 to 122 cycles
backward, N of 4 or less        71 to 74 cycles
=============================== =================================================

Of these, the top takes 19 to 22 cycles from the command to the first slot
strobe at the slices (14 to 18 of them fetch SCALE and BIAS from the ring
domain). The slice takes 46 cycles from a slot strobe to its dS and 26 cycles
from a row's last strobe to its first partial sum. The top then takes 28
cycles from the first partial sum to the first beat, and 6 cycles from the dS
that completes a beat to that beat. A forward pass of N keys thus gives its
first beat 73 to 76 cycles plus 8·(ceil(N/4) − 1) after the command. After a
core reset, the first pass waits up to 32 more cycles (``doc/interface.rst``).
A pass that waits for the ring to leave reset adds the wait to its fill.

The link can stop the engine. The sequencer issues keys in groups of 16 (four
slots, which make one dS beat) and holds a group back while the beats already
issued and not yet sent would fill the output FIFO. A forward row's four
beats count from its first group. The FIFO therefore never overflows, and with
credits flowing the check never stalls a row.

Arithmetic
----------

All arithmetic is exact up to three roundings: x to 2^-12, each p·v term to
2^-16, and the final BF16 results. The reference model (``model/attn_model.py``)
implements the rules below bit for bit, and beside it an exact real-valued
reference.

FP8 inputs
~~~~~~~~~~

Q, K and V are E4M3 (bias 7, no infinity, NaN is S.1111.111, largest value
448). dO is E5M2 (bias 15, exponent 31 with a zero mantissa is infinity, with a
non-zero mantissa NaN, largest value 57,344). Both formats have subnormals. We
decode a value as M·2^(E−10) for E4M3 and M·2^(E−17) for E5M2, where M is the
significand with its hidden bit (M = mantissa and E = 1 for a zero exponent).

Scores
~~~~~~

A dot product of 64 elements is summed exactly as a two's-complement integer
in units of 2^-25. The sizes follow from the extreme products:

================ ======================= ============== ========
Dot product      Largest magnitude       Smallest unit  Bits
================ ======================= ============== ========
q·k (E4M3²)      64·448² ≈ 1.3·10^7      2^-18          50
dO·v (E5M2·E4M3) 64·57344·448 ≈ 1.6·10^9 2^-25       57
================ ======================= ============== ========

The score array uses one 57-bit format for both. NaN and infinity cannot be
held in a fixed-point sum, so each lane decodes them into flags that travel
with the result: NaN if any operand is NaN or an infinity meets a zero, and
+Inf or −Inf from an E5M2 infinity times a non-zero finite value (sign is the
exclusive-or of the operands' signs). +Inf and −Inf together give NaN. q·k can
only be NaN, because E4M3 has no infinity.

Sigmoid
~~~~~~~

The sigmoid's argument is

    x = sat( floor(s·2^(scale−13)) + 16·bias )

with s in units of 2^-25, scale a signed 5-bit exponent (−16 to 15), bias a
signed 16-bit value in units of 2^-8, and x a signed 17-bit value in units of
2^-12, saturated to [−16, 16). For example scale = −3 divides the score by
√64 = 8, as usual for 64-element heads.

The fit works on m = abs(x). For m below 8 it uses 32 segments of width 0.25:
with i = m div 1024 and d = m mod 1024 (in units of 2^-12),

    f = A[i] + (D[i]·d + 512) div 1024

where A[i] = round(sigmoid(i/4)·2^16) and D[i] = A[i+1] − A[i]. For m of 8 or
more, f = A[32]. Then p = f for x ≥ 0 and p = 2^16 − f for x < 0, by the
symmetry sigmoid(−x) = 1 − sigmoid(x). p is unsigned with 16 fraction bits.
Over all inputs p lies between 22 and 65,514, so it never reaches 0 or 1.
The table is generated by ``model/gen_sigmoid_table.py`` into
``rtl/sigmoid_table.svh``.

The fit stays within 2^-9 of the exact sigmoid of x for every one of the 2^17
input codes, which ``make model-test`` checks exhaustively (worst error
7.5·10^-4 at x = −1.37). The bound is held against the sigmoid of the quantized
x. Against the unrounded argument, the floor of x adds at most 2^-14, and the
worst case stays at 8.2·10^-4. The secant error of
a segment of width h is at most h²·max(abs(sigmoid''))/8 ≈ 7.5·10^-4 at h = 0.25,
and the saturated tail adds at most 1 − sigmoid(8) ≈ 3.4·10^-4, both well
inside 2^-9 ≈ 1.95·10^-3. Segments of 0.5 would not be (the test shows that
fit failing). A NaN score gives a NaN p. The reference document's skip rule,
which clamps the weight from successive score differences, does not apply:
here each weight depends on its own score only (Pith review of FLASH-D:
FlashAttention with Hidden Softmax Division, Referee Report, major comment 2).

Forward weighting and sums
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each term p·v_j is formed in units of 2^-16 and its magnitude is rounded to
the nearest integer, ties away from zero, before v's sign is applied. Because
every term is rounded on its own, the sums do not depend on the order of
addition. A slice keeps 64 sums as 34-bit two's complement in units of 2^-16
(256 keys of at most 448 each need 33 bits of magnitude), each with a sticky
NaN flag set by a NaN p or a NaN v_j. An empty slot adds nothing.

The top adds the four partial sums exactly (36 bits) and rounds the total to
BF16, round to nearest even. An exact zero gives +0 (0x0000), and a NaN flag
from any slice gives the canonical NaN 0x7FC0. The outputs never overflow
BF16.

Backward
~~~~~~~~

For each key the slice forms s = q·k and p as above, and dP = dO·v in units of
2^-25 with its flags. With P the integer value of p, g = P·(2^16 − P) is p(1−p)
in units of 2^-32, and

    dS = BF16( dP · g · 2^-57 )

with the exact product rounded once, to nearest even. An exact zero gives +0.
A NaN score or NaN dP gives 0x7FC0, and NaN takes priority over infinity. An
infinite dP gives infinity of its sign (0x7F80, 0xFF80). The rule that an
infinite dP times a zero g gives NaN never applies, because p never reaches 0
or 1. Every one of the 2^17 inputs of the fit gives P between 22 and 65,514
(``model/sigmoid_range.py``), so g is at least 1,441,308. The model and the
gradient unit keep the rule all the same, so that a later fit table cannot
turn an infinite dP with a zero gain into an infinity. With the present table
that term of the gradient unit (a compare of P with 0 and 2^16 and its flag
through three stages in each lane) has no effect, and its mutant cannot be
caught at any port (runs/21). An empty slot gives 0x0000. Results stay in the
normal BF16 range (forward magnitudes from 2^-16 to under 2^19, dS from about
2^-37 to 2^29), so neither unit handles subnormals or overflow.

Special values, summarized
~~~~~~~~~~~~~~~~~~~~~~~~~~

================================== ==============================================
Input                              Result
================================== ==============================================
NaN in q or in k of a valid key    forward: all 64 outputs of the row NaN;
                                   backward: dS of that key NaN
NaN in v_j of a valid key          forward: output j NaN; backward: dP NaN, dS NaN
NaN in dO                          every dS of the row NaN
±Inf in dO element j               dP infinite unless v_j is zero or NaN (NaN);
                                   dS ±Inf
================================== ==============================================

Timing budgets
--------------

The core clock is 1.0 GHz, the HBM3E pin rate of 8 Gb/s divided by eight, so
one stack channel fills a 512-bit load beat every cycle. Timing is signed off
at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with 30 ps setup and
10 ps hold uncertainty and a 5% derate, early and late, on cells and nets (10%
on the memories, whose view is typical only).

Each register-to-register stage has about 850 ps of logic and wire: 1,000 ps,
less 30 ps uncertainty, about 50 ps of derate, and the scan flop's clock-to-Q
and setup of about 70 ps. At placement, every mode must be within 5% of the
period (WNS no worse than −50 ps) with scan flops, clock gates, derate and
uncertainty in.

========================= ======= ======= ==================================
Interface                 Outside Inside  Note
========================= ======= ======= ==================================
load stream in / out      450 ps  550 ps  input and ready registers at the
                          500 ps  500 ps  south pins
matrix-engine link        650 ps  350 ps  registers against the east edge
register ring             1.6 ns  2.4 ns  of the 4 ns period
TAP and scan pins         40%     60%     of their clock's period
========================= ======= ======= ==================================

Port budgets count from the mean clock arrival at the block's registers, so
clock insertion is not charged to them, but the registers on port paths must
sit within 30 ps of that mean, at the east and south edges alike. The link's
350 ps leave room only for a clock-to-Q, an output buffer and about 50 um of
wire, which is why nothing but the link registers sits between them and the
east pins.

Inside the engine, the slices' pins are registered on both sides. The south
strip carries the row bus west and the partial, score-gradient and BIST buses
east with a register stage about every 150 um, so no wire between registers is
longer than about 200 um.

Recovery guard band and memory margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.2 each level's routed database goes through a recovery stage
that moves cells to a slower threshold voltage or a smaller drive where setup
slack allows, and then routes the changed nets again. Recovery may not take
the timing margin below release 1.1's by more than 5 ps, so it works to a
guard band:

* **Guard band, 32 ps at SS.** The slice's sign-off read 36.1 ps of setup in
  release 1.1 and may lose 5 ps of it, which leaves 31.1 ps. A first guard
  band of 30 ps in the flow's reading left the sign-off at 31.08 ps on an
  input path into the load register, so the flow now keeps 32 ps, which leaves
  about 1 ps for the wires that the changed nets get when they are routed
  again. Every change stands only if each path through the cell keeps the
  guard band at SS, and a change whose path falls under it once the new wires
  are extracted is taken back. Paths that had less before recovery are not
  touched, so the engine's 17.3 ps between registers cannot shrink by
  recovery; it can move only with the new wires.
* **Drive reserve, 20 ps more.** A smaller drive changes the load that its
  neighbours see and the wire that it drives, which a Vt change does not, so
  a downsized cell must leave 52 ps on its paths before the wires are read
  again.
* **Memory margin.** The memories have a typical view only, and the
  sign-off derates their delays by 1.10 at SS. The kit's own cells slow by
  1.42 to 1.56 times from TT to SS (a BUFx2 in RVT across its table). With
  the cells' late derate of 1.05 on top, a memory built like them could be
  1.56 × 1.05 = 1.64 times its typical delay at SS. The memory's 218 ps
  clock-to-output would then be 357 ps, 118 ps more than the 239.8 ps that
  the sign-off takes at 1.10. Recovery therefore times every memory at 1.64
  times typical: no path that starts at a memory output may fall under the
  guard band with that extra 118 ps charged. For paths that end at a memory
  input the same ratio would raise the memory's setup time by at most 27 ps,
  which the 32 ps guard band covers. The memory margin is an estimate: it
  rests on the standard cells' slowdown, not on a slow view of the memory,
  which the kit does not have.

The release 1.2 records give the memory-path slacks before and after recovery
against this margin.

Clocks and resets
-----------------

======== ======== ========================================================
Clock    Period   Domain
======== ======== ========================================================
clk      1.0 ns   datapath, memories, BIST, link, load stream
ring_clk 4.0 ns   ring node, SCALE, BIAS, STATUS
tck      20 ns    TAP
======== ======== ========================================================

The three clocks are asynchronous to each other. Every crossing is a
two-stage synchronizer, a four-phase handshake, or data qualified by a
synchronized flag:

================================ ==============================================
Crossing                         Scheme
================================ ==============================================
SCALE and BIAS into a pass       four-phase request and acknowledge, data still
                                 while acknowledge is high
pass and BIST running to STATUS  two-stage synchronizers (levels)
BIST request, TAP to core        two-stage synchronizer resetting to one, edge
                                 detector resetting to one
BIST status and map, core to TAP busy and done synchronized; pass and map
                                 qualified by the synchronized done
================================ ==============================================

Each reset is asserted asynchronously and released through its own two-stage
synchronizer, and the logic behind it uses synchronous resets, because no
ASAP7 scan flop has an asynchronous reset. The TAP is the exception: its state,
instruction and request flops are reset directly by ``tap_trst_n``, as IEEE
1149.1 requires, since TCK is normally stopped while the chip runs. The slices
get their reset as a registered signal from the top. What a reset of one
domain alone does to the others is in ``doc/interface.rst``.

In modes shift and capture, ``scan_mode`` bypasses the reset synchronizers and
enables the clock gates' test input. Mode bist is the functional setting with
the collars selected by the BIST controller.

Test
----

Every flop on clk and ring_clk is a scan flop (SDFH, which inverts), except the
reset synchronizers and the TAP. The spare flops are scan flops too, but stand
on no chain and have no clock until an ECO takes one. The 40 chains are balanced: chain i passes
through slice i div 10, as that slice's chain i mod 10, and through a share of
the top's flops. Each chain enters its slice from its scan_in port through a
lockup latch that the RTL holds (scan_lockup_in), so the slices' scan inputs
are wired alike in the RTL and the layout. Behind the slice a second lockup
latch leads into the chain's share of the top's flops, ring_clk flops first
and clk flops last, so every scan_out is launched on clk. These flops are
stitched after global placement in placement order, with a lockup latch where
a hop is long or the clock changes, and each run of them is stitched again in
clock-leaf order once the tree is built, which keeps neighbours in a chain on
one branch of the tree. A synchronizer's first stage is placed beside its
second and is always followed by a flop.

The BIST controller broadcasts March C- operations to all 36 collars with a
fixed pipeline delay. Each collar compares its own read data and keeps a
sticky fail bit. The TAP starts the test and reads the failure map, which
names the failing instance.

Floorplan
---------

The slice's size comes from its first synthesis at ARRAY_WIDTH 8: 27,673
cells and 4,442 um² of logic, against the estimate of 27,000 cells. Of these,
9,450 are registers (running sums, drain register, row bus, write and read
registers, pipeline), where the plan had expected about 6,000. Every register
becomes a scan flop, and SDFH is 0.0729 um² larger than DFFHQN, which gives
5,131 um². With 10% for repair we plan 5,650 um² of cells beside eight macros
of 16.72 by 84 um (11,236 um²). At 52% utilization that is 32,480 um², so a
1:2 core of 127.44 by 254.88 um on the site and row grid, and a die of 129.60
by 257.04 um with the 1.08 um margin. The macros stand upright in two rows of
four in the northern part, mirrored in pairs so that two pin columns share one
channel, and the logic fills the southern part next to the slice's pins.

The top synthesizes to about 21,000 cells (20,898 in the last whole build),
a count that hardly moves with the width, and that measured count is its
planned size in place of the estimate of 16,000.
The engine then holds about 131,500 cells against the estimate of 124,000
(162,800 at the width of 16).

Four portrait slices side by side already make nearly a 2:1 rectangle, so the
top needs both a south strip of height h and an east column of width w. With
slice dies of width a and height b and channels of width c, the engine is
4a + 4c + w wide and b + c + h high, and for a slice of exactly 1:2 the ratio
2:1 would give w = 2h − 2c. With a = 129.60, b = 257.04, c = 10 and h = 46 um,
the height is 313.2 um on the row grid and the width 626.4 um. Because the
margin is added on every side, the slice die is 1.08 um wider than half its
height, and the four slices together take about 4 um from the east column,
which is 68 um wide rather than 72 um.

The south strip's height is set by its wiring. It carries the 512-bit row bus
and the eastward buses (four partial buses of 36 bits, four score-gradient
buses of 17, the BIST bus and reset), about 800 east-west wires. 46 um of M4
(48 nm pitch) and M6 (64 nm) give about 1,680 tracks, or about 1,400 after the
power straps, so the strip is less than 60% used. The east column holds the Q
and dO macros in two upright columns, the reduction and the link, and at its
north end the ring node, the TAP and the BIST controller. Its density is low,
which the two fixed aspect ratios force.

The RTL was frozen at commit 27e40a4 with ARRAY_WIDTH 16, and the outline with
it. Two changes followed, each for a finding of the sign-off runs that the run
records give: the reset synchronizer builds its scan bypass from two kept
terms, because synthesis had merged it into the logic behind it, and the
engine holds the lockup latches at the slices' scan inputs, which the
equivalence checks compare with the RTL. The array width was then set to 8
(commit ea1dcd8), which shrinks the slice and both outlines. At the width of
16 the slice die was 134.57 by 267.03 um and the engine die 646.38 by 323.19
um, from 7,000 um² of planned slice cells.

The outlines at ARRAY_WIDTH 8 follow from the figures above, and the floorplan
runs of both levels gave exactly these (``make check-floorplan``). The slice
die of 33,312 um² and the engine die of 196,188 um² stand under the ceilings
of 34,500 and 203,000 um². The RTL is frozen again at commit 7b41b9f, with
ARRAY_WIDTH 8, and the outlines below with it.

=========== ======================== ========================
Level       Die                      Core
=========== ======================== ========================
attn_slice  129.60 by 257.04 um      127.44 by 254.88 um
attn_engine 626.40 by 313.20 um      624.24 by 311.04 um
=========== ======================== ========================

Slices route on M1 to M6 and bring their supply pins out on M6. The top routes
signals up to M7. Its grid has M1 and M2 rails and M5 and M6 straps over its
own cells, M7 straps every 5.4 um over everything, which meet the slices' M6
pins, M8 straps every 25 um and M9 straps every 10 um for each rail, under a
50 um bump array whose sites VDD and VSS share.

Spare cells
-----------

A late logic fix must go into the layout in metal alone, so both levels carry
groups of spare cells from their first placement on. A group builds the usual
fixes: a few gates of inversion, decoding and merging, a 2:1 mux and a pair of
flops. The kit has no mux cell, so the AO22 with one of the inverters serves.

========= ===================== ===== ============================================
Kind      Cell                  Count Typical use
========= ===================== ===== ============================================
inv       INVx2_ASAP7_75t_R     3     polarity, mux select
buf       BUFx2_ASAP7_75t_R     2     a new branch, or delay for hold
nand2     NAND2x1_ASAP7_75t_R   3     decoding
nor2      NOR2x1_ASAP7_75t_R    3     decoding
ao21      AO21x1_ASAP7_75t_R    1     setting a term
ao22      AO22x1_ASAP7_75t_R    1     2:1 mux, with an inverter
oa21      OA21x2_ASAP7_75t_R    1     clearing a term
oa22      OA22x2_ASAP7_75t_R    1     gating two conditions
xor2      XOR2x1_ASAP7_75t_R    1     flipping a bit, compare
flop      SDFHx1_ASAP7_75t_R    2     a new state bit or pipeline stage
tie       TIELOx1_ASAP7_75t_R   1     holds every input of the group low
========= ===================== ===== ============================================

The groups stand on a square grid. The basis is distance: an ECO's new wire
should not run much farther than a group pitch, so that it adds a few ps and
stays well under the engine's 50 um wire limit. The pitch is 24 um. A grid
point that falls on a macro moves to the nearest rows within half a pitch, and
a point with no register within one pitch gets no group, so the count follows
the logic's spread rather than the die. The farthest register then lies about
25 um (Manhattan) from a group, and the area share is a result, which stays
under 3% of each level's own cell area.

=========== ====== ===== ========== ================== ==================
Level       Groups Cells Area (um²) Share of cell area Farthest register
=========== ====== ===== ========== ================== ==================
attn_slice  44     836   99.4       1.7%               24.2 um
attn_engine 65     1,235 146.9      2.7%               23.7 um
=========== ====== ===== ========== ================== ==================

The share is taken of the level's final cell area without the spares (5,781
and 5,541 um² in release 1.2, runs/30), and the distance is measured from each register
to the nearest group's tie cell, at placement (``reports/spares.txt`` of each
level). Release 1.1 had 41 and 65 groups (779 and 1,235 cells); the counts
follow the placement of each build.

The engine's share is the higher because its logic is spread thinly over the
south strip and the east column. The groups are placed after the scan chains
are stitched, so their flops stay off the chains, and they are kept from
repair and resizing. The flops are not fixed, since the clock tree builder
stops at a fixed flop, and their clock pins stay on the tie cell until an ECO
takes one. Every count of the design's cells, area, utilization, hold cells or
SLVT share in the reports leaves the spare cells out and gives them apart.

Release 1.1 used them for the first time. Its change (the dropped Q and dO
rows at 128 and above, and the new ID) was made as a metal-only ECO of the
engine with 13 spare gates from three groups, which the run records describe.

Power and clock budgets
-----------------------

Static IR drop must stay under 3% of the supply from the bump array, at 1.25
times the worse of the full-rate forward workload and BIST running every macro
at once (3 mW for each active macro). The drops of the two levels add, so the
budget is shared: 2.4% for the top and 0.6% for a slice. Sign-off takes the
workload at 1.0 times, which scales the limits to 1.92% and 0.48%.

Clock skew must stay within 80 ps inside a slice and 100 ps across the engine.
The slice's own skew adds to the engine's, so we plan 60 ps inside the slice
and 40 ps for the top's tree to the four slice clock pins and its own
registers. Hold buffers must stay under 10% of cell area, and SLVT cells under
35% of the cells at each level.

The sign-off command measures the drop at 1.0 times its own workload. The
project's own check (``make ir-slice``, then ``make ir-engine``) measures it at
the budget's load:

* Activity comes from the four-state simulator running the testbench, in two
  windows: 4,096 cycles of the first forward pass at 1,024 keys from its
  1,024th cycle, and 2,048 cycles of the first BIST run from its 200th. Each
  register, memory output and input takes the toggle rate and duty of its RTL
  signal, and the power tool carries them through the logic. A window that
  closes early, or a level with more than 5% of its registers unmatched,
  fails the check.
* Each memory whose enable is asserted in the window counts 3 mW; cells count
  what the power tool gives at the typical corner. Everything is scaled by
  1.25, and the worse of the two windows decides each rail.
* The slice is judged alone on its routed database, fed where the top's M7
  straps cross its M6 supply pins (every 5.4 um along each pin), with the
  busiest of the four slices' activity, against 0.6%. It writes each slice's
  power for the top.
* The engine is judged on its routed database with the slices as blocks at
  their own power, against 2.4%. It is fed from the chip's 50 um bump array,
  whose sites alternate between VDD and VSS in a checkerboard at the phase
  that the integration notes require, each bump a set of points 2 um apart on
  the M9 straps of its rail under its 20 um pad. The points are the ones that
  the sign-off's configuration includes (``make bump-sources`` writes them
  from the grid), and they become the rails' only pins.
* The grid takes the kit's sheet resistance of each metal and the resistance
  of each cut, the same values that the sign-off's analysis uses.
* The worst drop is read from the voltage of every cell's and memory's supply
  pin. A missing input, an analysis that writes no voltages, or a line of the
  voltage file that cannot be read fails the check. ``make ir-bad`` runs the
  slice at ten times its load and must see the check fail by its limit.

At ARRAY_WIDTH 8 both levels pass, both at the BIST load: the slice with
0.297% VDD and 0.305% VSS, and the engine with 1.273% and 1.427% (runs/32).
The sign-off reads the engine at 1.727% and 1.506%, worst at the slices'
centres. The two checks differ in
more than the load. The sign-off's memories count the 2.82 mW that their
Liberty states in every cycle, since it cannot take a memory below that, where
the own check counts 3 mW only for a memory that is enabled. The placement
tool, in which the own check runs, spreads a block's power over all of its pin
nodes, while the sign-off's analysis joins it at the node of each pin nearest
the block's centre.

The engine's grid answers the shared array. A bump joins only its own rail's
straps, and along a row or a column the sites of one rail stand 100 um apart,
so each rail needs M9 straps under every site column. With a strap of each
rail every 10 um, placed 2.5 and 7.5 um either side of each column, every pad
covers two straps of its own rail. M9 carries nothing else, and at the kit's
0.4 ohm a square its width sets most of the drop between the bumps: with one
strap of each rail every 50 um the drop had depended on the distance to the
bumps (2.09% at the slices' centres in runs/20).
