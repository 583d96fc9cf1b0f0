Slice outputs into the top's wires
==================================

Each slice output continues into the top's wiring, whose first buffer may stand tens of um from
the slice's edge. The slice's constraints held each output to a 4 fF load and the library's
320 ps slew limit only.

Cause
-----

After the engine's clock tree, every slice's bist_fail[5] broke the slew limit at the top::

    u_slice1/bist_fail[5]                 320.00  358.11  -38.11 (VIOLATED)
    u_slice3/bist_fail[5]                 320.00  356.57  -36.57 (VIOLATED)

In the slice, bist_fail[5] is driven by an INVx3 at y = 176 um, beside the memories whose collar
registers hold the fail bits, and the pin is on the south edge. The slice's timing model gave that
pin 38 fF of its own wire and a slow edge, which no buffer at the top can mend.

Fix
---

The slice's constraints now set a 100 ps slew limit on every output, so the slice's own repair
buffers such a wire on the way to its pin. The placement, global and detailed routing stamps now
also hash the level's constraints, which they read: before, a new limit in the constraints
reached synthesis, the floorplan and the tree, but not placement.
