Engine scan entry, reset bypass and hold cells
==============================================

Two findings of the engine's sign-off runs on commit 89f2b98 called for RTL changes after the
freeze, and the same rebuild carried the leaf-order stitching of runs/11 into the flow.

Reset bypass (crossings)
------------------------

The crossings check found ``rst_n`` at 471 flops past its synchronizer in func and bist::

    unlisted/func  471 crossings with no [[crossing]] entry: rst_n (asynchronous) to
                   u_reduce.u_valid_delay.stage[2] (clk)

Synthesis had merged the synchronizer's scan bypass (``scan_mode ? ~reset_n : ~release_stage[1]``)
into the reset logic of the registers behind it. A first try that kept ``rst_sync`` as a module
showed the hazard directly: the mux came out as an OA222 with the consensus term
``~reset_n | ~release_stage[1]``, through which the pin still reaches the output with scan_mode
held low. ``rst_sync`` now builds the bypass from two kept nets, ``test_reset`` and
``release_reset``. The pin then meets only ``NOR2(~scan_mode, reset_n)``, which scan_mode holds
at 0 in the functional modes.

Slice scan inputs (equiv and rtl)
---------------------------------

Both checks failed on the 40 slice scan inputs, because the stitcher fed them from lockup latches
that it placed, while the RTL wired them to the ports. The checks' list of inserted logic names
ports only, so the latch has to be in the RTL. ``attn_engine`` now holds ``scan_lockup_in``, a
latch open while clk is low, between each ``scan_in`` port and its slice. Every chain therefore
starts at its slice, and the stitcher puts the exit latch and the chain's whole share of the top's
flops behind it (ring_clk flops last).

With the top's flops all behind the slice, one chain ended up with the acknowledge
synchronizer's first stage 32 um from any other flop of its group, and the stitcher's latch
followed it. Timing-driven placement had pulled that flop 140 um from its second stage towards
the ring domain that drives it. The placement step now puts every synchronizer's first stage
beside its second before stitching, and a first stage with no neighbour in its group trades
groups with the nearest flop of another.

Hold cells
----------

The leaf-order stitching of runs/11 (runs between two other chain elements are stitched again
after the tree, each next flop the nearest with steps between leaves and clock gates priced) is
now part of the clock tree step. On the rebuilt engine it moved 7,892 flops in 114 runs::

    [INFO RSZ-0032] Inserted 1999 hold buffers.      (after the tree)
    [INFO RSZ-0032] Inserted 3305 hold buffers.      (global route)

=====================================  ================  ================
figure (engine, final)                 commit 89f2b98    this run
=====================================  ================  ================
hold cells                             13,808            5,445
hold cell area                         14.1 %            6.03 %
setup at SS, every mode                0.0 ps            -0.0 ps
hold at FF, every mode                 +3.6 ps           +2.8 ps
chain lengths                          1,264 to 1,265    1,264 to 1,265
lockup latches (traced)                202               214
longest hop between flops              10.5 um           19.5 um
=====================================  ================  ================

The rebuild changed the chains' order and the slice's views at the same time, so the table does
not separate the two effects. The leaf walk alone gave 11.6% at global route in runs/11, with the
chains split around their slices.

Not yet judged on this layout when this record was written: equiv, rtl and crossings, which were
started on it, and the netlist simulations.
