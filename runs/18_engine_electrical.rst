Engine electrical: port buffers and long wires
==============================================

The engine's first whole sign-off run on the layout of commit 5bad465 (with the slice of runs/16)
passed 21 checks and failed electrical::

    fail slew/func/SS: 1 pins over; worst load_slew12072/A 0.3369 ns (at most 0.32)
    fail port_buffers: 25 ports meet logic with no buffer or pad between: ld_data[0], ld_data[10], ...

and ir, whose only failing item was its pending row: the drop passed. The run was stopped there.

Port buffers. The flow had never buffered the engine's ports; repair had put buffers on most of
them, and 25 ld_data inputs still met logic directly (ld_data[0] drove an OR5 and a hold buffer).
``flow/attn_engine/place.tcl`` now runs ``buffer_ports -inputs -outputs`` after the first global
placement. The stitcher then left 40 of those buffers, on scan_out, with undriven inputs once it
had moved the slices' scan outputs into the chains (structure: 40 undriven pins), so it now
removes a buffer that drove the port it rewires, with the net that fed it alone
(``flow/attn_engine/scan.tcl``).

Slew. The pin over the limit was a 43 um scan hop on M5, from a lockup latch through a BUFx8 to a
far flop's scan input. Its wire has 3.7 kOhm and 41 fF in both extractions, but the sign-off's
parasitics put it at 0.328 ns of slew where the flow's own put it at 0.207 ns (read in the same
session from each SPEF), so repair never saw it. Of the engine's signal nets, 242 spanned more than
40 um. Repair now keeps 10% of each slew limit in hand and cuts wires over 35 um from the clock
tree on (``slew_margin`` and ``max_wire_length`` in ``flow/attn_engine/setup.tcl``).

Reset removal. With rst_n buffered, its removal check at the first reset synchronizer missed by
1.2 ps in shift at FF, since the layout's own constraints left rst_n's hold out. In that mode rst_n
now arrives at the mean clock arrival, as in shift, and only its hold to the outputs is left out
(``constraints/attn_engine.sdc``, mode flow), so the repair covers the removal.

Closing figures of the engine of commit af033d8 (``build/attn_engine/reports/final_timing.txt``)::

    mode     corner  WNS (ps)    TNS (ps) hold (ps)
    func     ss          -0.0         0.0      18.1
    func     ff          -0.0         0.0       4.5
    shift    ss         151.2         0.0      18.1
    shift    ff         608.0         0.0       4.5

The -0.0 ps setup figures are the scan entry latches' borrowed time. ``signoff run --only
structure`` passes 7 of 7 on it. The own checks on the same layout: hold cells 6.33% of cell area,
SLVT cells 22.5%, flat skew 54.9 ps (engine clk, SS) and 28.3 ps (each slice), flat hold +4.5 ps at
FF, own IR 1.683% VDD and 1.727% VSS against 2.4%, scan shift through all 40 chains and BIST
through the TAP in netlist simulation pass.
