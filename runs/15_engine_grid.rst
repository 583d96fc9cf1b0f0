Engine grid: M7 every 5.4 um
============================

The project's own IR check (``make ir-slice``, then ``make ir-engine``) replays the forward
workload and BIST at 1.25 times, with 3 mW for each active memory, and feeds the engine from a
bump wherever its M8 and M9 straps of one rail cross, every 50 um each way. On the engine of commit
80a4d73, whose M7 straps came every 10.8 um, the slices' M6 pins dropped 2.57% of the supply on
VDD under the forward workload, against the top's share of 2.4%. The four slices draw about nine
tenths of the engine's power, and all of it enters them where the top's M7 straps cross their M6
pins; at 10.8 um each crossing carried the current of twice the slice area it does now.

The M7 pitch is now 5.4 um, matching the slices' M6 pins (``flow/attn_engine/pdn.tcl``). The
engine was rebuilt from a clean build folder with ``make final-engine THREADS=8``.

Own IR check on the rebuilt engine (``build/attn_engine/reports/ir_drop.txt``)::

    load      activity   cycles  cells mW   mems mW active  total mW    VDD mV    VSS mV
    workload  attn_engine   4096     16.02     14.55      2    345.96    11.800    10.400
    bist      attn_engine   2048     12.24     15.00      4    232.89     8.820    11.500

    VDD worst drop 11.800 mV (1.686 %) at the workload load, at u_slice0 (68.3880, 177.5770 um)
    VSS worst drop 11.500 mV (1.643 %) at the bist load, at rebuffer8669 (631.0980, 129.6000 um)
    IR check passed: attn_engine within 2.4 %

The totals include the four slices at their own runs' power (``ir_slice_power.txt``).

Closing figures of the rebuilt engine (``build/attn_engine/reports/final_timing.txt``)::

    mode     corner  WNS (ps)    TNS (ps) hold (ps)
    func     ss          -0.0         0.0      17.3
    func     ff          -0.0         0.0       4.9
    shift    ss         481.4         0.0      17.3
    shift    ff         744.7         0.0       4.9

The -0.0 ps setup figures are paths through the scan entry latches, which borrow time and meet.
Routing left no violations and no antenna faults; hold cells are 4.69% of cell area and SLVT cells
19.1% of cells. The scan check passed: 40 chains of 1,264 to 1,265 flops, no hop over 25 um.
