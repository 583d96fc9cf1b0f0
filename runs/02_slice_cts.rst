Slice clock tree
================

The tree is built for the registers alone with a skew bound of 60 ps and clock wires estimated
on M5. The eight memories are taken off the clock before the tree is built and put back after it,
then the constraints are read again and setup and hold are repaired at SS and FF together.

Cause
-----

The first run hung each memory on the leaf that clocked most of the registers driving its
inputs. For the value memories that leaf lay behind the store's write clock gate, so the memory
would have lost its clock whenever no write was pending, and it was clocked 120 ps after its read
registers::

     341.64 source latency u_kv_store.g_macro[2].u_value.u_sram.u_ram/clk ^
    -197.17 target latency u_kv_store.g_macro[2].u_value.func_read_data[85]$_DFFE_PP_/CLK ^

Hold repair put 6,033 buffers in (487 um2, 6.6% of cell area). Most of them pad scan shift paths,
whose hold is checked because the layout's own mode leaves scan_en free.

Fix
---

A memory now goes back only on the tree of the net it came off. The kit's HB delay cells, which
the kit's ``*xp*`` exclusion bars with every other weak cell, are freed for hold repair.

===============================  ===========  ===========
figure                           before       after
===============================  ===========  ===========
hold cells                       6,033        3,988
hold cell area                   6.6 %        4.1 %
tree skew (estimate)             22.6 ps      22.6 ps
port registers off the mean      5.3 ps       5.3 ps
setup / hold WNS after repair    +23.4/+9.4   +23.1/+8.7
===============================  ===========  ===========
