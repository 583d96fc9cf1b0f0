Engine chain ends
=================

With every chain starting at its slice (runs/13), the two chains that hold the ring_clk flops
ended on them, and the crossings check found their scan_out ports taking ring_clk data while the
constraints time them on clk::

    unlisted/func  2 crossings with no [[crossing]] entry:
                   u_cfg_regs.bias[3][11] (ring_clk) to scan_out[39] (clk)

The entry that listed the old chain ends by name no longer matched, and any such list would
follow the stitcher's choice of last flop. The stitcher now puts a chain's ring_clk flops ahead of
its clk flops, so every chain ends on a clk flop, and the entry is gone.

``signoff run --only crossings`` on the rebuilt engine passes 15 of 15 items, rst_n included.
equiv and rtl passed on the layout before this one (runs/13), whose slice inputs are the same.

==============================  ==============  ==============
figure (engine, final)          runs/13         this run
==============================  ==============  ==============
hold cells                      6.03 %          4.98 %
hold at FF, every mode          +2.8 ps         +3.6 ps
setup at SS, func               -0.0 ps         -0.0 ps
crossings                       2 unlisted      pass
==============================  ==============  ==============
