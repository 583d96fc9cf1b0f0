Slice memory clocks
===================

After the tree is built, each memory goes back on the tree of the net it came off. The first
way of doing that hung its clock pin on the leaf that clocked most of the registers driving its
inputs.

Cause
-----

Those registers sit in the logic south of the memories, up to 200 um from a memory's clock pin,
which is at the top of its west or east edge. The leaf wire then ran the whole way, and the
memory's 25 fF pin slowed the leaf's own registers too. Extracted at SS::

    u_kv_store.g_macro[0].u_value.u_sram.u_ram/clk 333.06
    registers 10436 min 205.27 scan_lockup_6/CLK max 277.89 u_kv_store.value_pick[7][3]$_DFF_P_/CLK

The memories were clocked 40 to 115 ps after the registers' mean of 218 ps, and one leaf's
registers 60 ps after it.

Fix
---

Each memory now gets a clock buffer of its own, 3 um outside the edge that holds its clock pin,
fed from the net above the nearest leaf buffer of its clock. It arrives with the registers around
it, and no leaf carries a memory pin.

==================================  ===============  ===============
figure (SS, extracted)              before           after
==================================  ===============  ===============
register clock arrival              205.3 to 277.9   203.8 to 228.5
register skew                       72.6 ps          24.7 ps
memory clock arrival                254.4 to 333.1   224.9 to 248.3
port registers off the mean         3.1 ps           3.5 ps
SS setup WNS, 1 GHz modes           +34.6 ps         +33.2 ps
FF hold WNS                         +12.4 ps         +11.8 ps
==================================  ===============  ===============
