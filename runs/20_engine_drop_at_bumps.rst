Engine static drop at the bump array
=====================================

Until now the engine's sign-off drop was fed over the full length of its thirteen M9 pin
stripes, since its configuration had no ``[power]`` table, while the specification feeds the
engine from a bump array 50 um apart for each rail. Its memories counted what their Liberty
states, the own check took the wire values set for timing in place of the kit's resistances,
and the two checks disagreed by a factor of two at the same load. This record covers the
changes that put both checks on the specification's load and bumps, what the drop files show,
and the grid change that followed. All runs are at ARRAY_WIDTH 8.

Sources, resistances and powers
-------------------------------

* Sources. The bumps stand where a rail's M8 and M9 straps cross, one for each rail every 50 um,
  on a 20 um landing pad. ``make bump-sources`` writes each bump as points 2 um apart on the M9
  strap under its pad into ``signoff/attn_engine.bumps.toml``, which the sign-off configuration
  includes: 72 VDD bumps (792 points) and 91 VSS bumps (923 points). The own check reads the
  same file and feeds the same points, each as a 1.6 um square on the strap, as the rail's only
  pins. ``make signoff`` refuses a committed file that differs from the built grid's.
* Resistances. The own check now sets the kit's sheet and cut resistances that the sign-off's
  analysis lists in its log (M1 1.268 to M7-M9 0.401 ohm a square, V1-V3 17.2 to V8-V9 6.3 ohm a
  cut) on the grid before it runs.
* Memory power. The kit's memory Liberty charges 2.69 mW of internal power in every clock
  cycle, active or not, so each memory counts 2.82 mW. The specification takes 3 mW while a
  memory is active. In the workload a slice memory's enable is high in 8.43% of the cycles
  (0.25 mW), a Q memory's in 31.8% (0.95 mW) and a dO memory's in 15.9% (0.48 mW).
  ``power.macro_mw`` adds to Liberty's figure, as a power-only run showed (45.58 mW with 1.0 mW
  for each of the slice's eight memories against 37.65 mW without), and a value below zero is
  refused::

      error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero

  So no value is set, and both checks count the memories at Liberty's 2.82 mW. That is 22.6 of
  the slice's 37.65 mW, where the specification's model gives about 2 mW. The drop figures
  below are therefore pessimistic by roughly the share of the memories.

Where each slice's current enters
---------------------------------

The sign-off's drop file of the baseline (``ir/VDD.current.csv``, engine of commit ee9732a with
the slices at 37.65 mW each) shows that each slice's current is joined at one column of nodes,
at the slice's centre, one node on each of its 48 M6 VDD pins. In every pin row of slice 1 the
only M6 node off the 5.4 um strap grid lies at x = 205.49 um, the slice's centre, and the 96 M6
segments beside those nodes carry 53.79 mA, exactly the slice's 37.65 mW at 0.7 V. The voltage
file gives the slice one pin voltage, at (205.49, 174.877). So the claim that the check joins a
slice's whole power at one node is withdrawn: it joins it at 48 nodes on one vertical line.

The own check runs the same analysis in the placement tool, which spreads a block's power over
all of its pin nodes: at the same load slice 0's 54.5 mA enter through 2,352 M6-to-M7 vias, the
busiest carrying 0.196 mA. A slice draws its current where its cells are, along the whole of
its pins, so the own check is the nearer of the two; the sign-off's column at the centre makes
the M7 straps there carry every row's current down from the M8 straps, up to 25 um away.

The baseline at the sign-off's load::

    fail drop/VDD: 2.0941 % (at most 1.92), 14.7 mV at u_slice1 (205.49, 174.877)
    fail drop/VSS: 1.9923 % (at most 1.92), 13.9 mV at u_slice3 (484.704, 174.493)

The own check on the same database, sources and powers (``make ir-engine-signoff-load``) read
1.59% on VDD and 1.12% on VSS, both worst at the memory clock buffers in the east column, where
both checks agree within 0.2 mV. The difference at the slices is the way each joins a block's
current, not the grid, the sources or the load.

The grid change
---------------

The worst nodes are the slices' centres, so the fix goes to the path from the bumps to them.
Two changes were tried, each on a whole build of the engine with the sign-off's drop analysis
at the baseline's load (slices at 37.65 mW):

* Bump columns near the slices' centres. The M9 offset is chosen so that the slice centre
  farthest from a VDD column is as near as the 50 um pitch allows: 15.6 um, where the old offset
  left slice 1 24.4 um away (``bump_column_offset`` in ``flow/attn_engine/setup.tcl``, offset
  23.424 um).
* A second set of M8 straps halfway between the bump rows, so that each rail has an M8 strap
  every 25 um and the M7 straps carry the slices' current at most 12.5 um.

================================= ========== ========== ================ =========== =========
Grid                              VDD drop   VSS drop   worst            groute      cells
================================= ========== ========== ================ =========== =========
baseline (ee9732a)                2.09%      1.99%      u_slice1         --          39,565
columns aligned                   2.03%      2.04%      u_slice0/2       overflow    41,163
                                                                         654, cleared
columns aligned, M8 every 25 um   **1.46%**  **1.53%**  slice centres    overflow    37,106
                                                                         378, cleared
================================= ========== ========== ================ =========== =========

Aligning the columns alone moved the worst node from slice 1 to slices 0 and 2 and gained
little. The denser M8 passed with a quarter of the limit in hand, and it did not close the
signal layers: global routing's first pass left less overflow than the other build, and both
routed clean. An earlier trial of M8 every 25 um at 2.0 um (before runs/19) had overflowed; it
was not repeated. The own check at the sign-off's load read 1.435% and 0.918% on the aligned,
denser grid, so on VDD the two now agree within 2%; on VSS they still differ by the slices'
centre column.

The own check at the specification's load
-----------------------------------------

The own check keeps its own load: the activity of the four-state simulation in the forward
and BIST windows, 3 mW for each memory that is enabled in the window, the slices at their own
check's power, all at 1.25 times, now fed at the bumps with the kit's resistances. The figures
of the closing build are in the README and in ``build/attn_engine/reports/ir_drop.txt``.

Not checked
-----------

* Current density: ASAP7's technology LEF has no DC current limits, so none is judged.
* The memory's own grid and the slices' internal drop are each level's own (0.42% for the
  slice, ``make ir-slice``); the two add.
