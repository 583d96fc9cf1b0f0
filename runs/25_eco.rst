Release 1.1: the metal-only ECO of the engine
=============================================

Release 1.1 drops Q and dO beats whose ``ld_index`` is 128 or more, and the ID
register reads 0x4154_0002. Both changes live in the engine top. The RTL and
bench changes are patches in ``eco/``, and ``make eco-engine`` applies them to
a copy, synthesizes the patched RTL (the sign-off's reference for the ECO) and
edits the base's final database with spare cells only.

How the edits are found
-----------------------

No tool computes the patch, so ``eco/derive.py`` finds the base nets that it
needs. It simulates the base's final netlist on 8,192 random values of every
register, memory, slice and input, with each cell's function from its
Liberty. A register's stored value may be its RTL value or the complement
(the kit's flops give QN only), so the sense of each register that the edits
touch is settled from how its neighbours behave, and the run stops where one
cannot be settled. It also finds a net equal to "a read or write served at
address 0" by drawing the ring node's hop and address registers mostly zero,
and it checks on every sample that clearing one input of ready's last NOR2
gives the new next state of ready.

The edits (``flow/attn_engine/eco.tcl``) are:

============================== ================================================
Spare cell                     Function
============================== ================================================
spare_g042_nor20, inv0, nand20 high = index[7] | index[8] | index[9]
spare_g042_nand21              !(kind[1] & high)
spare_g042_buf0, buf1          ld_kind[2] delayed for hold
spare_g042_oa220               beat_valid next = old & (!(kind[1] & high) | kind[2])
spare_g042_nand22, nor21, inv1 !(accept & !hold_loads & !kind[2])
spare_g042_oa210               ready's term, cleared for a dropped beat, into
                               ready's NOR2 in place of the old term
spare_g061_xor20, g062_xor20   response bits 0 and 1 flipped when a request is
                               served at address 0
============================== ================================================

The index and kind bits are taken at each port's input buffer, and the nets
whose pins changed (28, including the three groups' tie nets) lose their wires
and are routed again by global and detailed routing in incremental mode. The
router reported no violation in any of the runs below, each in about a second.

Decisive runs
-------------

1. The first derivation stopped with "too few samples to settle pass_pending"
   at 2,048 samples, since a valid pass command is rare in random values; the
   count went to 8,192. A served request to address 0 needs 14 zero bits and
   was never drawn, so those registers are drawn mostly zero.
2. The first equivalence check stopped in Yosys: "Cannot add cell
   \spare_g000_tie because a signal with the same name was already created".
   The groups' tie nets are now named ``spare_gNNN_low``, and both bases were
   rebuilt.
3. With the index and kind bits taken at the input register's D pins, the
   first ECO missed setup by 89.6 ps from ``ld_index[9]``: that branch carries
   330 ps of hold buffers at SS. Taken at the ports' input buffers, the
   endpoints met setup by 20 to 51 ps with hold above 25 ps at FF.
4. The base was rebuilt twice for the slice's port buffers (runs/24). On the
   first of them the gates at ready's D pin met setup by 0.4 ps at best, on the
   path from ``ld_kind[2]`` through the pass command's decode. ready's next
   state is a NOR2 of pass_pending's next state and a term for reset,
   hold_loads and an accepted query beat, so the ECO now clears that term and
   leaves the slow path as the base has it: ready met setup by 23.2 ps.
5. On the final base ``ld_kind[2]`` has a fast input buffer and missed hold at
   beat_valid by 12.0 ps at FF through one gate. It now passes the group's two
   spare buffers first, which leaves 6.5 ps.

Timing at the changed registers
-------------------------------

``make eco-endpoints``, func mode, on the final base and its ECO (ps):

============================== ============= ============= ============= =============
Register                       setup SS base setup SS ECO  hold FF base  hold FF ECO
============================== ============= ============= ============= =============
u_load_unit.ready              159.0         43.7          27.0          36.7
u_load_unit.beat_valid         136.6         78.2          23.2          6.5
u_ring_node.out_data[0]        3149.2        3071.4        44.8          63.7
u_ring_node.out_data[1]        3085.2        3019.1        56.9          71.6
============================== ============= ============= ============= =============

The whole design's timing is the base's in every mode (the table of runs/24),
because the changed paths are not the worst anywhere.

Sign-off and own checks
-----------------------

The configuration ``attn_engine-eco`` includes the engine's locked limits,
takes the patched RTL's synthesis as its reference, and freezes base_layers,
placement, pins, outline and the clock tree against the base's final DEF. Its
whole run on the build of commit efe9cc1 gave ``SIGNOFF PASS attn_engine-eco:
31 passed``. Lines from the report::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       5 of 5 items passed
    PASS  faults       6 of 6 items passed
    note: nets_rerouted = 54, with no bound
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0

The sign-off counts 54 nets rerouted where the script destroyed the wires of
28: the router also moved the wiring of 26 neighbours, which the frozen check
allows, since it holds cells, fill and places and not wires. The six planted
faults are mutants of the changed logic (``tests/cases/eco_mutant.sh``): each
of index bit 7 or bit 9 left out, the range test inverted, ready's or
beat_valid's term left as in release 1.0, and the ID's bit 0 wrong. The bench
failed on every one of them (the random runs and ``rows`` on the first five,
``resets``, ``ring`` and ``rows`` on the ID).

=================================== ================ ================
Figure                              base             ECO
=================================== ================ ================
setup, sign-off, worst at SS        0.0 (latch)      0.0 (latch)
hold, sign-off, worst at FF         +2.7             +2.7
register to register, func SS       +17.3            +17.3
hold, flow at FF                    +3.5             +3.5
hold, flat, SS / FF                 +16.2 / +3.5     +16.2 / +3.5
drop, sign-off, VDD / VSS           1.46% / 1.53%    1.46% / 1.53%
drop, own check at 1.25x            1.746% / 1.510%  1.746% / 1.510%
power, sign-off workload            172.10 mW        172.10 mW
=================================== ================ ================

The own checks on the ECO's database (``make eco-checks``) passed: timing at
the level and flat in every mode at SS and FF, skew, hold cells (4.47%), SLVT
(19.0%), chains and hops (130 spare flops on no chain, listed), floorplan,
drop at 1.25 times, and the scan-shift and BIST netlist simulations on the
ECO's netlist, the latter with the patched bench. ``make handoff`` writes the
ECO's engine as the release's engine views, and ``make check-views`` passes
on them.

Not checked: the sign-off's bench takes twelve runs, so ``width`` runs on the
patched RTL in ``make eco-bench`` only and not on the ECO's netlist.

