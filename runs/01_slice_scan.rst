Slice scan chains after global placement
========================================

The slice's 10,400 scan flops are stitched into ten chains by ``flow/attn_slice/scan.tcl``
right after the timing-driven global placement. The flops are cut into ten compact groups of
equal size, and each chain runs north through the western half of its group and back south
through the eastern half.

Cause
-----

The first stitch cut the flops across the longer side of their extent. In the northern part of
the slice that cut runs east to west, so a group held the logic in both channels between the
memories. Its rows then jumped the 40 um across the middle memories, and the stitcher put a
lockup latch at each jump: 66 latches on the earlier placement, 20 of them in chain 2.

The first version also ended every chain on a lockup latch inside the slice. In the layout's own
mode, with scan_en free at 1 GHz, that latch opens on the falling edge and leaves 100 ps for the
wire to the pin::

    [INFO LPN-0116] The worst path runs from scan_lockup_16/CLK to scan_out[9], with slack -247.033.

Fix
---

The cut now goes across x or y, whichever leaves the smaller extents, and the two halves of a
group part at the widest gap in x near its middle. The stitcher puts a latch at hops over 15 um,
since repair and legalizing still move flops by a few um. The slice's chains end on a flop and a
buffer, and the engine puts the lockup latches where a chain enters or leaves a slice.

======================================  ==========  ==========
figure                                  before      after
======================================  ==========  ==========
lockup latches in the slice             66          27
longest hop between flops               27.2 um     14.7 um
path into scan_out[9], own mode         -247.0 ps   no latch
placed func WNS                         +24.4 ps    +6.7 ps
chain lengths                           1038-1039   1050-1051
======================================  ==========  ==========

``make check-scan LEVEL=attn_slice`` traces every chain from its port and passes; the bad case
(chain 0 skipping 500 flops, one flop moved 60 um) is refused with both faults named.
