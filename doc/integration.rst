Integration notes
=================

The engine is delivered as one hardened block, ``attn_engine``, which holds
four copies of the hardened slice ``attn_slice``. The chip places 64 engines,
one beside each matrix engine. This page lists what the chip needs to know
beyond the ports, which are in ``doc/interface.rst``.

Hand-off views
--------------

``make final-slice final-engine`` builds every view from a clean checkout.
Nothing below is committed; the commit that built a set of views is named in
the README with its figures.

================================= ==============================================
File                              Contents
================================= ==============================================
build/attn_engine/final.gds       engine layout, slices and memories merged
build/attn_engine/final.v         engine netlist, slices as instances
build/attn_engine/final.spef      engine parasitics
build/attn_slice/final.gds        slice layout
build/attn_slice/final.v          slice netlist
build/attn_slice/final.spef       slice parasitics
build/attn_slice/attn_slice.lef   slice abstract, pins on the south edge
build/attn_slice/attn_slice_*.lib slice timing models, SS, TT and FF, each
                                  written in its own session
build/<level>/chains.txt          scan chain order of each level
constraints/attn_engine.sdc       engine constraints, mode chosen by SIGNOFF_MODE
constraints/attn_slice.sdc        slice constraints
================================= ==============================================

The memories are the kit's ``fakeram_256x128``, which has no layout: its cell
stays empty in both GDS files, a black box at its LEF pins, and the chip's
memory layout must be merged in its place. The kit's LEF view is not drawn into
the GDS, since it puts each M4 signal pin 24 nm from the memory's own supply
rails, closer than the 40 nm that rule M4.S.2 allows. The memory's Liberty is
typical only.
Every figure that depends on them (memory timing at SS and FF, memory power) is
therefore an estimate, and the constraints give the memories twice the cells'
derate.

Clocks and resets
-----------------

``clk`` must come from the core clock at 1.0 GHz (100 MHz in scan shift),
``ring_clk`` from the register ring at 250 MHz and ``tck`` from the chip's TAP
at 50 MHz. The three are asynchronous. Each reset may be asserted at any time
and released at any time, and each domain synchronizes its own release.

The matrix engine must be reset by the same ``rst_n`` as the engine, and must
return its free entries as credits only after it has sampled ``me_open`` high.
It may never grant more than 63 credits. The engine's output FIFO holds 16
beats, so the link runs at full rate with a round trip of up to 16 cycles.

Test-mode setup
---------------

================ ========= ======= ======= =============================================
Mode             scan_mode scan_en clk     Notes
================ ========= ======= ======= =============================================
func             0         0       1 GHz   normal operation
shift            1         1       100 MHz chains shift; ring_clk at 100 MHz too
capture          1         0       1 GHz   at-speed capture; resets held released
bist             0         0       1 GHz   BIST started through the TAP
================ ========= ======= ======= =============================================

With ``scan_mode`` high the reset synchronizers are bypassed, so ``rst_n`` and
``ring_rst_n`` act directly, and every clock gate is open. The 40 chains enter
at ``scan_in[i]`` and leave at ``scan_out[i]``. Chain i passes through slice i
div 10 as that slice's chain i mod 10, and through a share of the top's flops.
Scan flops invert (SDFH has only QN), so a pattern leaves a chain inverted
when the chain holds an odd number of flops. ``chains.txt`` lists each chain's
flops in order, with its lockup latches, which do not invert. The TAP's flops and the reset synchronizers are not on any chain.

BIST is run through the TAP: load instruction 0100 and shift a 1 into the
request register, wait for 2,600 cycles of ``clk``, then load 0101 and shift out
the 39-bit status. The failure map names the failing memories (bit order in
``doc/interface.rst``).

Floorplan and power
-------------------

The engine is about 606 by 303 um (the run records give the built outline).
The load stream and scan pins are on the south edge, the link on the east
edge, and the ring and TAP on the north edge. The grid is on M7 to M9, with
bumps for each rail 50 um apart on M9. The slices use M1 to M6 and the top
routes signals up to M7, so the chip may route over the engine on M8 and M9
only where its own grid allows.
