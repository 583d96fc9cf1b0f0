Engine hold cells
=================

Hold is repaired after the tree, on the global routes and on the extracted wires, with the kit's
HB delay cells freed. The target is under 10% of the level's cell area.

Cause
-----

The routed engine met timing in every mode but failed the target::

    attn_engine: 14425 hold buffers, 995.6 of 6723.6 um2 of cells, 14.81 %

Following each string of hold cells to its end showed where they go::

    9577 SDFHx1 -> SDFH/SI
    1346 port -> SDFH/D
     941 OAI22x1 -> SDFH/D

Two thirds pad scan shift paths between the top's own flops, which the layout's own mode checks
for hold. The top's registers are clocked over 42 ps, against 25 ps inside a slice, so neighbours
in a chain sit on leaves further apart, and the 10 ps hold margin taken over from the slice came
on top of that. The slice keeps its margin because flat timing reads its inner hold a few ps
worse than the slice alone; the top's own paths are timed the same way at both.

Fix
---

The engine repairs hold to a 3 ps margin.

It did not help enough: 13,808 hold cells, 14.1% of cell area, so the target is still missed.
Counting by stage shows the cause lies elsewhere. After the tree the engine held 5,312 hold cells
(6.6%); after global routing it held 13,806. Global routing turned the tree's timing from
-0.0 ps setup and +3.0 ps hold to -235.4 ps and -116.2 ps before repair, and hold repair then
stopped at its buffer limit::

    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 8255 buffers

The routed clock wires of the top, up to 600 um long, do not keep the skew that the tree was
built for on M5 estimates. The next step is to even out the tree on its global routes
(repair_clock_tree) ahead of repair there, or to give the top's clock nets their own layers.

===============================  ============  ============
figure (engine, final)           margin 10     margin 3
===============================  ============  ============
hold cells                       14,425        13,808
hold cell area                   14.8 %        14.1 %
hold at FF, every mode           +10.0 ps      +3.6 ps
===============================  ============  ============
