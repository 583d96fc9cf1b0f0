Integration notes
=================

The chip holds 64 copies of ``attn_engine``, one beside each matrix engine.
The engine is one hardened block of 626.40 by 313.20 um. It contains four
copies of the hardened slice ``attn_slice`` (129.60 by 257.04 um) in a row,
west to east, and a top that holds the query and output-gradient memories, the
reduction, the link to the matrix engine, the register ring node, the TAP and
the BIST controller. There are 36 memories (the kit's ``fakeram_256x128``),
eight in each slice and four in the top. Every signal port is registered next
to its pin, and ``ld_ready`` also falls at once when ``rst_n`` is asserted.

The ports, registers and reset rules are given in the interface description
(``doc/interface.rst``) and the design in the specification
(``doc/spec.rst``). This page gives what the chip needs beyond them.

Hand-off views
--------------

``make handoff`` writes the views of both levels into
``build/handoff/attn_slice/`` and ``build/handoff/attn_engine/``. In a fresh
clone it first runs the whole flow of both levels (``make final-slice
final-engine``), with the tools and the thread count (``THREADS``) that
``README.rst`` names, and the views themselves take a few minutes more.
``README.rst`` also gives the sign-off status of each level. Nothing under
``build/`` is committed, and ``manifest.txt`` names the commit that built a
set of views.

From release 1.2 both levels are full-layer builds, and the views come from
each level's final database (``build/attn_slice``, ``build/attn_engine``),
after its recovery stage. Release 1.1's engine views came from its metal-only
ECO, which that release's own commit rebuilds.

``make check-views`` holds each level's LEF and Liberty ports to its netlist,
compares the engine's models with flat timing of the routed engine at eleven
ports, and times each level from its written constraints alone.

The chip needs the engine's views. The slice's views are needed only to time
or simulate the engine flat, because the engine's netlist and parasitics hold
the slices as instances ``u_slice0`` to ``u_slice3`` of ``attn_slice``. The
files of each level's folder are:

=============================== ======================================== ==========================
File                            Contents                                 Mode and corner
=============================== ======================================== ==========================
``<level>.gds``                 layout, with the slices merged into the  all
                                engine's, and the memories referenced
                                but not defined
``<level>.lef``                 abstract with the signal pins, the       all
                                supply pins on M6 (slice) or M9
                                (engine), and M1 up to that layer
                                blocked over the whole die
``<level>_<corner>.lib``        timing model for corner ss, tt or ff,    func at SS, TT and FF
                                each written in a session of its own,
                                without the 5% derate on its output
                                arcs
``<level>.v``                   final netlist, without fill and tap      all
                                cells
``<level>_<corner>.spef``       parasitics, one for each model corner    SS, TT and FF
                                (the kit has one RC model)
``<level>_<mode>.sdc``          constraints as written by the timer,     func, shift, capture, bist
                                read without any script of the project
``scan_chains.txt``             chain order as traced in the layout,     shift
                                with its format in the header
``test_setup.txt``              clock periods and the ports held         all modes
                                constant in each mode
``README.txt``                  notes on the views                       none
``manifest.txt``                the commit, tree state, SHA-256 and      none
                                size of every file
=============================== ======================================== ==========================

The engine's signal pins are on M5 at the south and north edges and on M4 at
the east edge. The abstract blocks M1 to M9 over the whole engine, and no
wire of the chip may cross it. The slice's signal pins are on M5 at its south
edge, and its abstract blocks M1 to M6.

Each Liberty model stands for its level in func mode at one corner: SS (0.63 V,
100 C), TT or FF. It was written from the func constraints with propagated
clocks, and it contains the level's clock tree as clock-tree-path arcs from
``clk``, ``ring_clk`` and ``tck``. Mode bist has the func constraints, and the
func model stands for it as well. A model leaves out:

* the modes shift and capture, which are timed from the netlist, the
  parasitics and the mode's constraints
* the paths between the level's registers, the slices' included, which the
  block's sign-off covers
* the timing exceptions with ``-through`` or ``-to``, which the model writer
  drops (in func these are the bounds on the wires of the clock crossings,
  which lie wholly inside the engine)
* the on-chip-variation derate on its clock-to-output arcs. The chip must
  apply 5% early and late there, as the block's constraints do. The setup
  and hold figures of the inputs already include it.

The written constraints refer their port delays to a register of the layout
(``-reference_pin``) whose clock arrives at the mean arrival of its clock, so
they belong with the level's netlist and parasitics. The three SPEF files
hold the same extraction, one for each corner, to let each corner's timing
read a file of its own.

The memories have no layout in the kit. Both GDS files place a cell named
``fakeram_256x128`` at each memory's position (8 in the slice, 4 in the
engine's top) without defining it, so the chip's memory layout, read in under
that name, fills them. A tool that refuses undefined cells needs it present
before it reads the engine. The kit's LEF view is not drawn into the GDS,
because it puts each M4 signal pin 24 nm from the memory's own supply rails,
closer than the 40 nm that rule M4.S.2 allows.

Clocks
------

================ ======================================= ============== ===========================
Clock            Source                                  func, capture, shift
                                                         bist
================ ======================================= ============== ===========================
``clk``          core clock, the 8 Gb/s HBM3E pin rate   1.0 ns         10 ns (100 MHz)
                 divided by eight
``ring_clk``     the chip's register ring                4.0 ns         10 ns, in phase with clk
``tck``          the chip's TAP                          20 ns          20 ns
================ ======================================= ============== ===========================

The three clocks are asynchronous in func and bist, and all crossings are
synchronized inside the engine. In shift the tester drives ``clk`` and
``ring_clk`` from its one shift clock, in phase, because a chain passes from
ring_clk flops to clk flops through a lockup latch. The shift rate is 100 MHz,
so one load of the longest chain (1,170 flops) takes 11.7 us. ``tck`` shifts no
chain.

Port budgets count from the mean arrival of each clock at the engine's
registers, not from the clock pin. The models carry the insertion delay from
each clock pin to the registers as its ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, which the chip's clock tree uses to balance the
engine's registers against the matrix engine's link flops. Within
the engine, skew stays within 100 ps and the registers on port paths within
30 ps of the mean.

Resets
------

The three resets are active low and asynchronous. Each may be asserted at any
time and in any order relative to the others, and each is released through a
two-stage synchronizer in its domain, and the chip need not time a release
to any clock. The logic behind ``rst_n`` and ``ring_rst_n`` uses synchronous
resets, and their clocks must run while the reset is low. The testbench holds
``rst_n`` low for as little as one cycle. ``tap_trst_n`` resets the TAP
directly and needs no ``tck`` edge. The memories keep their contents through
all resets.

============== ===================================== ============================================
Reset          Clears                                Effect on the other domains
============== ===================================== ============================================
``rst_n``      loads, passes, BIST, the link's FIFO  the ring completes a handshake that was
               and credit counter, with              under way, and a TAP request that is still
               ``ld_ready``, ``me_valid`` and        set does not start BIST again
               ``me_open`` low
``ring_rst_n`` SCALE and BIAS, which go back to      a pass waiting to start waits until the
               zero, and the packets in the node,    ring leaves reset, and a running pass goes
               with ``ring_out_valid`` low           on
``tap_trst_n`` TAP state, instruction and BIST       a running BIST is aborted
               request
============== ===================================== ============================================

``me_valid`` and ``me_open`` fall at the first clk edge after ``rst_n`` is
asserted. A release takes two edges of the domain's clock. Counting the first
rising edge of ``clk`` at which ``rst_n`` is high as edge 1, ``me_open`` and
``ld_ready`` rise at edge 3 and ``me_credit`` is counted from edge 4. Credits
are ignored while ``me_open`` is low. The link's credit counter is zero after a
core reset, because beats and credits in flight are lost when either end is
reset. The chip must therefore:

* reset the matrix engine's end of the link with the same ``rst_n``
* reset the load-stream source with the same ``rst_n``, as the matrix engine's
  end of the link is (or let the source take ``ld_ready`` as asynchronous
  while ``rst_n`` is low)
* let the matrix engine return its free entries as credits only after it has
  sampled ``me_open`` high
* never grant the engine more than 63 credits, where its counter saturates.

The two ends then agree however far apart they leave reset. The engine's
output FIFO holds 16 beats, and a credit that returns within 16 cycles keeps
the link at full rate.

Placement beside the matrix engine
----------------------------------

The pins sit on three edges. The engine's input registers and output
registers are placed at the pins, and the budgets below are the time that the
chip may spend outside the engine, counted from the mean clock arrival at the
engine's registers.

====== ====== ============================================ ================================
Edge   Layer  Ports                                        Budget outside the engine
====== ====== ============================================ ================================
south  M5     ``clk``, ``rst_n``, the load stream, the     load stream 450 ps in and 500 ps
              scan pins                                    out, scan pins 40% of the period
east   M4     the link (``me_*``)                          650 ps in and out
north  M5     the ring (``ring_*``) and the TAP            ring 1.6 ns, TAP 40% of the
                                                           period (8 ns)
====== ====== ============================================ ================================

The matrix engine's link flops sit across the tile, and the link's cycle is
split unevenly: 650 ps belong to the chip and 350 ps to the engine. The 350 ps
cover the clock-to-Q of the link registers against the east edge, an output
buffer and about 50 um of wire, and nothing else stands between them and the
pins. The chip must therefore:

* place the engine with its east edge facing its matrix engine
* bring ``me_valid``, ``me_data``, ``me_tag`` and ``me_open`` to the matrix
  engine's flops within 650 ps, including the wire, those flops' setup and
  any skew between them and the engine's registers
* deliver ``me_credit`` at its pin within 650 ps of the clock edge, including
  the matrix engine's clock-to-Q
* check hold at both ends with the models' minimum arcs, because the engine's
  constraints take 0 ps outside for hold.

The engine's constraints take a ``BUFx4_ASAP7_75t_R`` driver on each input,
the clocks included, a load of 10 fF on each link output, and 4 fF on
``ld_ready``, the ring outputs, ``tap_tdo`` and ``scan_out``. A longer wire
than these stand for must be buffered by the chip, or timed with the models
and the actual load.

Power
-----

The engine has one supply, ``VDD`` and ``VSS``. Its supply pins are its M9
straps, 1.6 um wide, one of each rail every 10 um, with the VSS and VDD straps
5 um apart. The slices bring their supply out on M6, where the top's M7
straps cross them every 5.4 um.

======= ======== ============================ =============================
Level   Layer    Straps                       Pitch
======= ======== ============================ =============================
slice   M1, M2   rails of 18 nm               0.54 um (every row)
slice   M5       0.12 um                      2.7 um
slice   M6       0.288 um, the supply pins    5.4 um
top     M1, M2   rails of 18 nm               0.54 um (every row)
top     M5, M6   0.12 and 0.288 um            5.4 um
top     M7       0.544 um                     5.4 um
top     M8       1.6 um                       25 um for each rail
top     M9       1.6 um, the supply pins      10 um for each rail
======= ======== ============================ =============================

Each memory has M5 straps of its own that take its M4 rails up to M6.

The engine is fed from the chip's 50 um bump array, whose sites VDD and VSS
share in a checkerboard, each site with a 20 um landing pad. The chip must
place the array at this phase against the engine's outline: sites at
x = 13.2 + 50i um (i from 0 to 12) and y = 6.6 + 50j um (j from 0 to 6) from
the die's lower left corner, VDD where i + j is even and VSS where it is odd,
which gives 46 VDD and 45 VSS bumps. The outer pads reach 3.4 um past the
die's edge. The M9 straps stand 2.5 and 7.5 um either side of each site
column, so each pad covers two straps of each rail and joins only those of
its own rail. ``make bump-sources`` writes the feed points of the routed
layout into ``signoff/attn_engine.bumps.toml``, which the sign-off reads. At
another phase every pad still covers at least one strap of each rail, but the
drop figures below hold only for this one. Because 626.40 and 313.20 um are not
multiples of 50 um, the array stays regular across several engines only if
they are placed in one orientation, at offsets that are whole multiples of
50 um whose counts in x and y add up to an even number. A mirrored engine
would move its bumps off the array.

The static drop is checked twice, each against a share of the 3% that the
specification allows in all. Because the drops of the two levels add, the
engine's top gets 2.4% and a slice 0.6%. The sign-off command takes its
configured workload at 1.0 times, against 1.92% and 0.48%. The project's own
check (``make ir-slice``, then ``make ir-engine``) takes 1.25 times the worse
of the full-rate forward workload and BIST running all 36 memories at once,
with 3 mW for each active memory, against 2.4% and 0.6%. The figures come
from the clean build of commit 43e8202 (runs/32), with the engine fed at the
bumps above.

================= ======================= ======== ======= =============================
Check             Load                    Level    Limit   VDD / VSS
================= ======================= ======== ======= =============================
sign-off          workload, 1.0 times     slice    0.48%   0.132% / 0.129%
sign-off          workload, 1.0 times     engine   1.92%   1.727% / 1.506%
own check         worse of forward and    slice    0.6%    0.297% / 0.305% (BIST)
                  BIST, 1.25 times
own check         worse of forward and    engine   2.4%    1.273% / 1.427% (BIST)
                  BIST, 1.25 times
================= ======================= ======== ======= =============================

Test
----

The engine has four modes. ``scan_mode`` is static within a mode, and
``scan_en`` changes only while the clocks run at the shift rate.
``test_setup.txt`` gives the same settings as written from each mode's
constraints.

========= ============= =========== ======== ========== ===================== ==================
Mode      ``scan_mode`` ``scan_en`` clk      ring_clk   ``rst_n``,            Use
                                                        ``ring_rst_n``
========= ============= =========== ======== ========== ===================== ==================
func      0             0           1.0 ns   4.0 ns     free                  normal operation
shift     1             1           10 ns    10 ns, in  driven as synchronous load and unload
                                             phase      inputs                the chains
capture   1             0           1.0 ns   4.0 ns     held high             at-speed capture
bist      0             0           1.0 ns   4.0 ns     free                  BIST through the
                                                                              TAP
========= ============= =========== ======== ========== ===================== ==================

With ``scan_mode`` high the reset synchronizers are bypassed, so ``rst_n`` and
``ring_rst_n`` act directly on the logic, and the clock gates are open. In
capture the paths between clk and ring_clk are bounded like the func
crossings and not timed as one clock, so the patterns must not capture from
one of these clocks into the other. The TAP is on no chain. The project's
shift simulation holds ``tap_trst_n`` low with ``tck`` stopped, and we
recommend the same in shift and capture, so that the BIST request stays low.

Scan chains
~~~~~~~~~~~

There are 40 chains. Chain i enters at ``scan_in[i]`` and leaves at
``scan_out[i]``, both on the south edge beside slice i div 10. It runs through
that slice as the slice's chain i mod 10 (945 flops), then through 224 or 225
of the top's flops, ring_clk flops first and clk flops last. Each
``scan_out`` is therefore launched by a clk flop. In the current layout chains 0, 5, 10,
15, 20, 25, 30 and 35 hold 1,169 flops and the others 1,170, 46,792 in all.
The reset synchronizers, the TAP and the memories are on no chain.

The scan flops are SDFH cells, which have only an inverting output (QN), and
the chains invert. The flop at position n of a chain stores the bit shifted in at
``scan_in`` inverted n − 1 times. A chain of L flops delivers that bit at
``scan_out`` after L rising edges of clk, inverted when L is odd. For example,
a 1 shifted into chain 0 (1,169 flops) appears at ``scan_out[0]`` as a 0, and a
1 shifted into chain 1 (1,170 flops) as a 1. Lockup latches do not invert and
add no cycle. The project's shift simulation changes ``scan_in`` and samples
``scan_out`` a quarter period before each rising edge.

A lockup latch (DLL, open while clk is low) stands wherever a chain enters its
slice (``scan_lockup_in``, which the RTL holds), where it leaves the slice for
the top's flops, where it changes between ring_clk and clk, and where a hop
between two flops would be long. The top holds 225 of them and each slice 24.
No hop without a latch is longer than 25 um (19.2 um at the top in the current
layout).

``scan_chains.txt`` starts with comment lines that give its format, then has
one summary line for each chain and one line for each element in shift order,
from ``scan_in[N]`` to ``scan_out[N]``. A flop or lockup line gives the chain,
the position, the kind, the instance, its clock and its location in um. A
block line stands for a slice's chain, which the slice's own
``scan_chains.txt`` lists:

.. code-block:: text

   chain  0    1169 flops    5 lockups  longest hop  14.6 um
   0 0 lockup scan_lockup_in\[0\]$_DLATCH_N_ clk 17.12 1.22
   0 0 block u_slice0 0 945
   0 945 lockup scan_lockup_1 clk 487.49 3.92
   0 946 flop u_load_unit.beat_data\[374\]$_DFF_P_ clk 487.08 3.65

BIST through the TAP
~~~~~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
0101. It has no boundary register, because the chip's own TAP covers the
pins. Each register shifts its bit 0 out first.

============= ============== ====== ===============================================
Instruction   Register       Length Use
============= ============== ====== ===============================================
0001          IDCODE         32     0x1A77E001, selected after reset
0100          BIST_REQUEST   1      request level, where 1 starts a test and 0
                                    cancels or aborts it; captures the request
                                    level
0101          BIST_STATUS    39     busy, done, pass and the failure map;
                                    shifted-in data reaches ``tap_tdo`` after
                                    39 bits and has no effect
1111, others  BYPASS         1      captures 0
============= ============== ====== ===============================================

A test runs March C− on all 36 memories at once, 2,560 operations at the
rate of clk (1.0 GHz in mode bist). It needs ``rst_n`` released and
``scan_mode`` low. A request that is already high at release edge 3 of a core
reset counts as one made in reset and starts no test, so raise it at least
three clk cycles after ``rst_n`` rises. While a test runs ``ld_ready`` is low,
and a request made during a pass waits for the pass to end. After an abort or a
cancel, ``ld_ready`` is high again within 24 clk cycles of the Update-DR that
lowers the request, or from the third cycle after the last beat of a pass that
is running then. A test, finished or
aborted, leaves the memories' contents undefined, so K, V, Q and dO are loaded
again before the next pass. The sequence is:

1. Load instruction 0100 and shift a 1 into BIST_REQUEST. The request rises at
   Update-DR.
2. Wait. From Update-DR until ``ld_ready`` is high again at the end of the
   test the testbench counts 2,582 clk cycles on the RTL and in the netlist
   simulation, about 129 cycles of ``tck`` at 50 MHz, and done reaches the TAP
   two ``tck`` cycles later. With
   the clocks at those rates we wait 135 ``tck`` cycles in Run-Test/Idle,
   plus the rest of any pass that was running.
3. Load instruction 0101 and shift out the 39 bits of BIST_STATUS. If done is
   still low, read it again.
4. Load instruction 0100 and shift in a 0, so that the next 1 starts a new
   test.

Any DR scan with BIST_REQUEST selected writes the bit shifted in, so a 0
shifted there while the test runs aborts it, as does a TAP reset.

========= ======= ===============================================================
Bits      Field   Meaning
========= ======= ===============================================================
[0]       busy    the test is running
[1]       done    the test has finished, held until the next start or a core
                  reset
[2]       pass    no memory failed, zero until done
[38:3]    map     one sticky fail bit for each memory, zero until done
========= ======= ===============================================================

An aborted test leaves done, pass and map at zero. Map bit b is status bit
b + 3. The slices are numbered 0 to 3 from west to east, and K or V memory m of
a slice holds elements 16m to 16m+15 of every key.
In the engine's netlist each memory instance is named as below. The slice's
netlist keeps the memory's hierarchical name as one escaped name.

============= ================================================================
Map bit       Memory instance
============= ================================================================
8s + m        ``u_slice<s>/\u_kv_store.u_key<m>.u_sram.u_ram`` (K, m from 0
              to 3)
8s + 4 + m    ``u_slice<s>/\u_kv_store.u_value<m>.u_sram.u_ram`` (V)
32            ``\u_qdo_store.u_query0.u_sram.u_ram`` (Q)
33            ``\u_qdo_store.u_query1.u_sram.u_ram`` (Q)
34            ``\u_qdo_store.u_gradient0.u_sram.u_ram`` (dO)
35            ``\u_qdo_store.u_gradient1.u_sram.u_ram`` (dO)
============= ================================================================

For example, the testbench sticks a bit in slice 0's K2, slice 1's V1 and the
top's dO1. The map then reads 0x800002004 (bits 2, 13 and 35), and the status
0x4000010022 with done set and pass clear.

Figures that rest on the typical-only memory model
--------------------------------------------------

The kit's memory has a typical Liberty view only, and no layout. The figures
below rest on it and are estimates.

============================ =====================================================
Figure                       How the memory is taken
============================ =====================================================
memory timing at SS and FF   the typical view with a 10% derate, twice the
                             cells', in both levels' constraints and models
power of both levels         the kit's Liberty charges 2.69 mW of internal power
                             in every cycle, active or not, so each memory counts
                             about 2.8 mW in the workload
static drop, sign-off        the same Liberty power
static drop, own check       3 mW for each memory whose enable is asserted in the
                             window, as the specification takes, times 1.25
DRC and LVS                  a black box at the memory's LEF pins
============================ =====================================================

The specification takes 3 mW for each active memory. In the workload a K or V
memory's enable is high in 8.43% of the cycles, a Q memory's in 31.8% and a dO
memory's in 15.9%, which gives 0.25, 0.95 and 0.48 mW. The power and the
sign-off's drop therefore count the memories well above the specification's
model, while the project's check counts, in its BIST case, all 36 at the full 3 mW. The
chip's memory must be timed again at SS and FF with its real views, and the
engine's setup and hold through the memories checked with them.

Spare cells and ECOs
--------------------

Both levels carry groups of spare cells for fixes in metal alone: inverters,
buffers, NAND2, NOR2, AND-OR and OR-AND gates, an XOR2 and two scan flops in a
group, with every input on the group's tie-low cell and every output open
(``doc/spec.rst`` gives the mix and the spacing). The spare flops are on no
scan chain, and their clock pins are tied low like their other inputs, so the
chip's test and timing see them as unclocked cells with constant inputs.

A metal-only ECO starts from the released build's final database. The
released commit rebuilds that base, the change is connected to spare gates,
and only the changed nets are routed again, with nothing added, removed, moved
or resized. Release 1.1 was made that way (Q and dO rows at 128 and above
dropped, and the ID register reading 0x4154_0002, with 13 spare gates and no
port, pin or outline changed). Release 1.2 takes that change into the RTL and
is a full-layer build with new spare groups, ready for the next metal fix.

