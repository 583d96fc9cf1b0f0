Scan hops that grow after the stitch
====================================

The chains are stitched right after global placement, with a lockup latch at every hop over
15 um. Repair after the stitch moves cells along late paths, and legalizing moves them again,
so a hop can grow later.

Cause
-----

On the routed slice the chain check found two hops over 25 um, between address registers of
one value collar that repair had pulled apart::

    chain 2: 39.5 um from u_kv_store.u_value3.address_q\[5\]$_DFF_P_ to u_kv_store.u_value3.address_q\[0\]$_DFF_P_
    chain 2: 39.0 um from u_kv_store.u_value3.address_q\[2\]$_DFF_P_ to u_kv_store.u_value3.address_q\[4\]$_DFF_P_

Fix
---

Placement, the tree and global routing each end by tracing every flop's scan input back
through buffers to the flop that launches it. Where the two stand over 20 um apart, a lockup
latch clocked with the launching flop goes in beside the flop it feeds, and the cells are
legalized once more. A synchronizer's first stage is left alone, since a latch behind it would
be a second load on its output. The chain file for the hand-off (``scan_chains.txt``) is now
written from the chains as traced in the final layout, lockup latches included.
