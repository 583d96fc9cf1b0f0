Engine scan chains and the layout's constraint mode
===================================================

The engine stitches 40 chains. Chain i takes a share of the top's flops, enters u_slice(i div
10) as that slice's chain i mod 10 through a lockup latch, and leaves it through another. The
shares even out the lengths: every chain holds 1,263 or 1,264 flops.

Cause
-----

The first engine placement put each lockup latch beside the flop that launches into it. The
latch ahead of a slice then drove the slice's scan input over up to 500 um of wire in the half
cycle that a falling-edge latch leaves, and the slice's timing model keeps that arc in every
mode::

    Startpoint: scan_lockup_5 (negative level-sensitive latch clocked by clk)
    Endpoint: u_slice0 (rising edge-triggered flip-flop clocked by clk)
     500.0  500.0   clock clk (fall edge)
       3.4  931.1 v u_slice0/scan_in[2] (attn_slice)
    -144.7   slack (VIOLATED)

Chains 38 and 39 ran from their clk port straight into ring_clk flops, a crossing bound to 1 ns
on top of the 4 ns input delay in shift (-3,341 ps). A ring_clk latch ahead of a slice would open
at 2 ns against the same 1 ns bound in every mode.

In the layout's own mode, where scan_en and scan_mode are left free for hold repair, repair then
spent itself on scan_en's path into the slices' trees (-243 ps) and scan_mode's to ld_ready
(-47 ps), neither of which any mode times at 1 GHz.

The second version ended 36 chains on the latch out of the slice, beside the port. After the
tree, that latch opened at 500 ps plus its latency, and the 40% output budget left it 70 ps::

    Startpoint: scan_lockup_46 (negative level-sensitive latch clocked by clk)
    Endpoint: scan_out[10] (output port clocked by clk)
     -46.8   slack (VIOLATED)

Fix
---

The latch into a slice stands 2 um from the slice's pin, so the long wire lies on its full-cycle
side. Each chain's share of the top's flops is split: part ahead of the slice and the rest
behind its exit latch, so every chain ends on a flop that launches into scan_out on the rising
edge. The ring_clk flops form the part behind the slice in chains 38 and 39, and every chain
keeps at least 16 of the top's clk flops ahead of its slice. In shift, clk and
ring_clk are driven in phase by the tester, so the constraints time the chains that pass between
them as one clock. In the layout's own mode, setup from scan_en and scan_mode is not checked.

=====================================  ============  ============
figure (SS)                            before        after
=====================================  ============  ============
placed func WNS                        -144.7 ps     -0.0 ps
placed func TNS                        -3,129 ps     0 ps
placed shift WNS                       -3,341 ps     +584.6 ps
after the tree, scan_out[10]           -46.8 ps      met
chain lengths                          1,264-1,265   1,264-1,265
=====================================  ============  ============
