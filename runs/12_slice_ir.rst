Slice static IR drop
====================

The whole slice run on commit 89f2b98 failed its drop limit of 0.48%::

    drop/VDD  0.67% (4.68 mV)   drop/VSS  0.85%

The worst nodes were the rails under the memory clock buffers in the top rows, beside the left
edges of the value memories (``clkbuf_memory_8`` at 114.0, 265.4 um). The memories' clock pins sit
at their top corners, so the buffers land in the last rows, 3 um from the memory, inside the
rails that end at the memory's halo. The nearest M5 strap stood up to 2.7 um away at a 5.4 um
pitch, and the buffer's current ran that far along M1 and M2 rails of 18 nm width.

We replayed the whole run's instance powers on the routed slice with the grid drawn again, one
variant at a time, in a scratch session (not a project check; the figures are the replay's own).

=====================================================  ===========  ===========
variant (routed slice, replayed power)                 VDD drop     VSS drop
=====================================================  ===========  ===========
grid as built (M5 and M6 every 5.4 um)                 0.84 %       0.87 %
M5 every 2.7 um                                        0.42 %       0.46 %
M5 and M6 every 2.7 um                                 0.40 %       0.44 %
M5 every 2.7 um, M6 shifted 2.7 um north               0.40 %       0.44 %
M5 every 2.7 um, memory clock buffers 3 um lower       0.39 %       0.43 %
M5 every 2.7 um, memory clock buffers 5 um from edge   0.33 %       0.26 %
=====================================================  ===========  ===========

The denser M5 straps and the buffers 5 um out from the memory went into the flow. M6 stays at
5.4 um, since the second M6 variant gained little and M6 carries the slice's long routes.

Result
------

The rebuilt slice passes with twice the margin, as measured by ``signoff run --only ir``::

    drop/VDD  0.22029 % (at most 0.48), 1.54 mV at clkbuf_memory_6 (45.36, 265.95)
    drop/VSS  0.24186 % (at most 0.48), 1.69 mV at clkbuf_leaf_143_clk (47.52, 265.68)

Timing after the change is +33.3 ps setup at SS and +12.1 ps hold at FF in every mode, against
+36.9 and +11.8 before. The slice still routes without overflow or router violations.
