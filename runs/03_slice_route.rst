Slice routing
=============

Global routing on M2 to M6 left no overflow (no congestion report was written). Its estimate put
setup at -54.9 ps before repair, and repair on the global routes brought it to +22.2 ps with hold
at +10.1 ps, so detailed routing went ahead.

Cause
-----

The first detailed route left four spacing violations on M4, one at each key memory, at y =
181.92 um::

    violation type: Metal Spacing
        srcs: net:_10796_ inst:u_kv_store.g_macro\[0\].u_key.u_sram.u_ram
        bbox = (17.7760, 181.9200) - (17.8000, 181.9680) on Layer M4

The key row stood flush under the value row, and the top pins of a key memory (clk, ce_in) sit
within 0.4 um of its top edge, so the router had no room to reach them. Filling then stopped on
DPL-0050, because only RVT fillers were named.

With both fixed, the extracted fast corner showed hold at -2.8 ps on rb_data inputs, whose port
registers are clocked 23 ps after the mean arrival at FF.

Fix
---

The key row now stands 1.08 um under the value row, fillers of all three Vt are named, and
The routed-wire repair (``tools/pnr_hooks.tcl``) repairs setup and hold on extracted wires before fill.

==========================  ===========  ===========
figure                      before       after
==========================  ===========  ===========
router violations           4            0
FF hold (every mode)        -2.8 ps      +12.4 ps
SS setup (1 GHz modes)      +34.6 ps     +34.6 ps
antenna violations          0            0
==========================  ===========  ===========
