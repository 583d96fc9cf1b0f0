Slice grid: straps at the row ends beside the memories
======================================================

The project's own IR check (``make ir-slice``: the forward workload and BIST at 1.25 times, 3 mW
for each active memory, the slice fed where the top's M7 straps cross its M6 pins) failed the
slice of commit 5375778 against its share of 0.6%::

    load      activity   cycles  cells mW   mems mW active  total mW    VDD mV    VSS mV
    workload  u_slice1     4096     49.05     30.00      8     79.05     3.070     2.640
    bist      u_slice0     2048     21.41     30.00      8     51.41     5.630     4.600

    VDD worst drop 5.630 mV (0.804 %) at the bist load, at _39567_ (86.5890, 166.5900 um)
    VSS worst drop 4.600 mV (0.657 %) at the bist load, at _39286_ (114.4530, 174.9600 um)

Only 30 supply pins were over the limit, all at two places: the west ends of the rows of the
eastern channel (86.0 um, beside the pins of u_key2 and u_value2) and the east ends of the same
rows (114.75 um, beside u_key3). The drop fell from 5.6 mV at the row's end to 4.5 mV 1.2 um in,
so the current ran along the 18 nm rails. The rows there stop at the memories' 2 um halo, and
the M5 straps, at a fixed pitch of 2.7 um from the core's edge, stood 1.95 um (VDD) and 1.76 um
(VSS) in from the west end and 2.48 and 2.67 um in from the east end. In the western channel,
the mirror image of the eastern one, they stood 0.65 and 1.07 um in, and no pin there was over.
The BIST load is the worse one because the BIST logic of the memories sits at those ends.

A trial with the place-and-route tool's own option for rail ends (pdngen -feed_rail_ends) drew a
strap at each of those ends for VDD alone: VDD fell to 0.439%, VSS stayed at 0.696%. The flow now
draws the pair itself (``flow/attn_slice/pdn.tcl``): wherever a rail's first strap stands more
than 0.9 um in from a row's end, a pair of straps, one of each rail, is drawn as one set 0.35 um
in from it, and each added strap is looked for after the grid is built. The slice gets four
pairs, at the row ends at 48.546, 86.022, 114.75 and 133.488 um.

The slice and then the engine were rebuilt with ``make final-engine THREADS=8`` (the same slice
came out of a trial at 4 threads).

Own IR check on the rebuilt slice (``build/attn_slice/reports/ir_drop.txt``)::

    load      activity   cycles  cells mW   mems mW active  total mW    VDD mV    VSS mV
    workload  u_slice1     4096     49.07     30.00      8     79.07     3.073     2.561
    bist      u_slice0     2048     21.54     30.00      8     51.54     3.073     2.376

    VDD worst drop 3.073 mV (0.439 %) at the workload load, at u_kv_store.u_key2.u_sram.u_ram
    VSS worst drop 2.561 mV (0.366 %) at the workload load, at _44105_ (25.1100, 130.1400 um)
    IR check passed: attn_slice within 0.6 %

The worst VDD pin is now a memory's own supply pin, at either load, since each active memory
counts the same 3 mW in both windows.

=================================  ===============  ===============
figure (slice, final)              commit 5375778   this layout
=================================  ===============  ===============
own IR, VDD / VSS                  0.804 / 0.657 %  0.439 / 0.366 %
setup at SS, every mode but shift  +33.3 ps         +31.0 ps
hold at FF, every mode             +12.1 ps         +12.0 ps
cell area                          7,316.6 um2      7,419.2 um2
utilization                        53.3 %           53.6 %
SLVT cells                         12.3 %           12.5 %
router violations, antennas        0, 0             0, 0
=================================  ===============  ===============

The engine, rebuilt on the new slice views, closes at -0.0 ps setup at SS (the scan entry
latches' borrowed time) and +4.3 ps hold at FF in every mode, and its scan check passes.
