Craiova-ATTN interface
======================

The engine is seen from outside through five interfaces: the load stream that
fills its memories and starts passes, the link that carries results to the
matrix engine, the register ring, the TAP, and the scan pins. This page gives
what each port does, cycle by cycle where it matters, and what happens when two
requests meet on one resource. The arithmetic of the results is in the
specification (``doc/spec.rst``).

Engine ports
------------

Every port on ``clk`` is launched and captured by a register next to its pin.
``ld_ready`` comes from a register too, but it also falls at once when
``rst_n`` is asserted.

============== === ===== ============ ======= =============================================
Port           Dir Width Clock        Edge    Function
============== === ===== ============ ======= =============================================
clk            in  1                  south   core clock, 1.0 GHz
rst_n          in  1     async        south   core reset, active low
ld_valid       in  1     clk          south   load beat valid
ld_ready       out 1     clk          south   load beat accepted when high with ld_valid
ld_data        in  512   clk          south   row or pass command
ld_kind        in  3     clk          south   beat kind (table below)
ld_index       in  10    clk          south   key index (K, V) or row index (Q, dO)
me_valid       out 1     clk          east    link beat valid
me_data        out 256   clk          east    sixteen BF16 values
me_tag         out 16    clk          east    beat tag (table below)
me_credit      in  1     clk          east    one credit returned by the matrix engine
me_open        out 1     clk          east    engine counts credits
ring_clk       in  1                  north   register ring clock, 250 MHz
ring_rst_n     in  1     async        north   ring reset, active low
ring_in_valid  in  1     ring_clk     north   packet from the previous node
ring_in_data   in  48    ring_clk     north
ring_out_valid out 1     ring_clk     north   packet to the next node
ring_out_data  out 48    ring_clk     north
tck            in  1                  north   TAP clock, 50 MHz
tap_trst_n     in  1     async        north   TAP reset, active low
tap_tms        in  1     tck          north
tap_tdi        in  1     tck          north
tap_tdo        out 1     tck, falling north
scan_mode      in  1     static       south   test mode
scan_en        in  1     clk          south   scan shift enable
scan_in        in  40    clk          south   chain inputs, chain i beside slice i div 10
scan_out       out 40    clk          south   chain outputs, beside the same slice
============== === ===== ============ ======= =============================================

Load stream
-----------

A beat is transferred in a cycle in which ``ld_valid`` and ``ld_ready`` are both
high. ``ld_ready`` comes from a register, so it already reflects the beat
accepted in the previous cycle, and it falls at once when ``rst_n`` is
asserted. While ``ld_ready`` is low the source may change or withdraw its beat,
and the engine takes the beat present in the accepting cycle. Rows are 64 FP8
values, element i in ``ld_data[8i+7:8i]``.

======= ========= ============ ==================================================
ld_kind Beat      ld_index     Effect
======= ========= ============ ==================================================
0       K row     key 0..1023  key row written in slice (key mod 4) at key div 4
1       V row     key 0..1023  value row written likewise
2       Q row     row 0..127   query row (E4M3) written into the top's Q store
3       dO row    row 0..127   output-gradient row (E5M2) written into the dO store
2, 3    Q, dO     128..1023    accepted and dropped
4       pass      ignored      starts a pass (fields below)
5 to 7  reserved  ignored      accepted and dropped
======= ========= ============ ==================================================

A K or V beat is written in one cycle, so ``ld_ready`` can stay high for a
stream of them. A Q or dO row fills four 128-bit words, two in each of its
store's macros, and takes two cycles: ``ld_ready`` is low in the cycle after a
Q or dO beat is accepted.

A Q or dO beat whose ``ld_index`` is 128 or more is taken like a reserved kind.
It is accepted in a cycle with ``ld_ready`` high, nothing is written, and
``ld_ready`` stays high in the next cycle, because no store write follows. The
table gives the outcome where such a beat (Q 200 below) meets others. Cycle 0
is the cycle in which the first beat is accepted, and ``ld_valid`` is held high.

=============================== ======================================================
Beats offered                   Outcome at the ports
=============================== ======================================================
Q 200 alone                     accepted in cycle 0, ``ld_ready`` high in cycle 1,
                                no row changes
Q 200, then Q 5                 Q 5 accepted in cycle 1 and written,
                                ``ld_ready`` low in cycle 2
Q 5, then Q 200                 ``ld_ready`` low in cycle 1, Q 200 accepted in cycle 2
                                and dropped, row 5 holds the first beat's data
K 7, then Q 200, then K 8       accepted in cycles 0, 1 and 2, both keys written
Q 200, then a pass command      the command is accepted in cycle 1, and the pass
                                reads the rows as they stood before cycle 0
=============================== ======================================================

Release 1.0 used only ``ld_index[6:0]`` of a Q or dO beat, so rows 128 and
above wrote rows 0 to 127 and held ``ld_ready`` low for a cycle. Release 1.1
makes this change as a metal-only ECO of the engine.

The pass command uses these fields of ``ld_data``. All other bits must be zero.

========== ======= ==============================================================
Bits       Field   Meaning
========== ======= ==============================================================
[10:0]     keys    key count N, 1 to 1024
[18:11]    rows    row count R, 1 to 128; the pass runs rows 0 to R-1
[19]       mode    0 forward, 1 backward
[23:20]    head    bias table entry used for the whole pass
========== ======= ==============================================================

A command with N or R out of range is accepted and dropped like a reserved
kind, so ``ld_ready`` stays high in the next cycle and no beat comes out for
it. For a valid command, ``ld_ready`` is low from the cycle after the command is
accepted until the last beat of the pass has been sent on the link, and high
again from the third cycle after that beat.
The pass starts only once every load accepted before it has been written (input
register, the two-cycle Q and dO write, and the row bus to the slices), so a
pass command may follow the last load in the next cycle.

Matrix-engine link
------------------

A beat leaves in every cycle in which ``me_valid`` is high. The engine holds a
credit counter, which is zero after reset. Each cycle in which ``me_credit`` is
high adds one credit, and each beat sent uses one. A beat is sent only while
the counter is above zero. The counter saturates at 63, so the matrix engine
must never hold more than 63 credits' worth of free entries for this engine.

``me_open`` is low while the core is in reset and rises within four cycles of
the release of ``rst_n``. ``me_credit`` is ignored while ``me_open`` is low. The
matrix engine returns its free entries as credits only after it has sampled
``me_open`` high, and it must be reset together with the engine (both by
``rst_n``), because beats and credits in flight are lost on either side's reset.
This makes the two ends agree however far apart they leave reset.

=========== ========= =========================================================
Tag bits    Field     Meaning
=========== ========= =========================================================
[15]        kind      0 forward output, 1 score gradient
[14]        last      last beat of its row
[13:7]      row       query row 0 to 127
[6:0]       beat      beat index within the row
=========== ========= =========================================================

A forward row gives four beats (beat b holds output elements 16b to 16b+15,
element 16b+i in ``me_data[16i+15:16i]``). A backward row gives ceil(N/16)
beats (beat b holds dS for keys 16b to 16b+15, key 16b+i in
``me_data[16i+15:16i]``), and the unused places of the last beat are zero.
Beats leave in row order, and in beat order within a row.

Register ring
-------------

The ring carries one 48-bit packet per ``ring_clk`` cycle with
``ring_in_valid``. A packet taken at ring edge e leaves for the next node to
take at edge e+2.

========== ======= =============================================================
Bits       Field   Meaning
========== ======= =============================================================
[47:46]    kind    1 write, 2 read, 3 response, 0 reserved
[45:40]    hop     node count; the node that receives hop 0 serves the request
[39:32]    address register address
[31:0]     data    write data, or read data in a response
========== ======= =============================================================

A write or read with hop 0 is served here and leaves as a response (kind 3)
with the same hop and address and the register's value after the access. A
request with a higher hop leaves with hop reduced by one. Responses and
reserved packets pass unchanged.

======== ======= ====== ==================================================
Address  Name    Access Contents
======== ======= ====== ==================================================
0x00     ID      RO     0x4154_0002 (release 1.0 read 0x4154_0001)
0x01     SCALE   RW     [4:0] signed score scale exponent, reset 0
0x02     STATUS  RO     [0] pass running, from the cycle after a valid pass
                        command is accepted until its last beat has been sent
                        (waits for the ring and for credits included), [1]
                        BIST running, from the start of a test to its end.
                        Each reaches STATUS within three ring cycles.
0x10-1F  BIAS    RW     [15:0] signed bias of head 0 to 15, LSB 2^-8, reset 0
others           RO     read as zero, writes have no effect
======== ======= ====== ==================================================

Unused bits read as zero. A pass copies SCALE and its head's BIAS entry once,
when it starts, through a four-phase handshake with the ring domain. A ring
write to SCALE or BIAS while a pass runs therefore changes nothing in that
pass and applies from the next pass. A write that lands while a pass is
starting may be taken by that pass or by the next one; the order is free.

TAP
---

The TAP follows IEEE 1149.1 for its state machine, instruction register and
BYPASS. Its state, instruction and BIST request are reset asynchronously by
``tap_trst_n``, so no TCK edge is needed. ``tap_tdo`` changes on the falling edge
of ``tck`` and is low outside the Shift-IR and Shift-DR states.
``tap_trst_n`` drives ``tap_tdo`` low at once. The block has no
boundary register, so EXTEST and SAMPLE are not provided; the chip's own TAP
covers the pins.

=========== ============== ====== =================================================
Instruction Register       Length Contents
=========== ============== ====== =================================================
0001        IDCODE         32     0x1A77_E001 (manufacturer field zero, for the chip)
0100        BIST_REQUEST   1      BIST request, reset 0, captures the request level
0101        BIST_STATUS    39     captured status (bits below), shifted-in data
                                  reaches ``tap_tdo`` after 39 bits and has no
                                  effect
1111, other BYPASS         1      captures 0
=========== ============== ====== =================================================

IDCODE is selected after reset. Test-Logic-Reset, whether reached through
``tap_trst_n`` or through five TCK cycles with TMS high, clears the BIST
request. The instruction and the request change on the falling edge of TCK in
Update-IR and Update-DR, as the standard specifies. BIST_STATUS holds [0] busy, [1] done, [2]
pass and [38:3] the failure map. The map, pass and done read as zero until the
TAP has seen done synchronized.

BIST
----

Raising the BIST request starts one March C- run on all 36 macros at once:
up or down (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up
or down (r0), with an all-zero and all-one background, 2,560 operations. The
core side takes the request from a two-stage synchronizer and an edge
detector, both of which reset to one. A rising edge makes a request pending,
a falling edge cancels a pending request or aborts a running test. A request
that is already high at release edge 3 of a core reset counts as one made in
reset and starts no test, so raise it at least three clk cycles after ``rst_n``
rises.

A pending request starts once no load or pass is in progress. From the cycle
after a request becomes pending, ``ld_ready`` is low, the load path drains and
the test starts. A request that becomes pending during a pass waits for the
pass to finish. ``ld_ready`` stays low while the test runs. At the end, done
and pass are set and the map holds one sticky fail bit per macro. They stay
until the next start or a core reset. An aborted test leaves done, pass and map
at zero. After an abort or a cancel, ``ld_ready`` is high again within 24 clk
cycles of the Update-DR that lowers the request, or from the third cycle after
the last beat of a pass that is running then. A test, finished or aborted, leaves the memories' contents undefined,
so K, V, Q and dO are loaded again before the next pass.

========== ============================================================
Map bits   Macros
========== ============================================================
[7:0]      slice 0: K0 to K3, then V0 to V3
[15:8]     slice 1
[23:16]    slice 2
[31:24]    slice 3
[35:32]    top: Q0, Q1, dO0, dO1
========== ============================================================

A K or V store holds elements 16m to 16m+15 of every row in macro m. The map
names the failing instance, for example bit 13 is slice 1, V1.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a
synchronizer in its own domain. The table gives what a reset of one domain
alone does to the other two.

=============== ========================================== =========================================
Reset           Its own domain                             Other domains
=============== ========================================== =========================================
rst_n           pass, loads and BIST stop, the link's      the ring finishes a started handshake
                FIFO and credit counter clear, ld_ready,   with nobody waiting; a set TAP request
                me_valid and me_open are low               does not restart BIST
ring_rst_n      SCALE and BIAS return to zero, packets in  a pass waiting to start waits until
                the node are lost, ring_out_valid is low   the ring leaves reset; a running pass
                                                           is unaffected
tap_trst_n      TAP state, instruction and request clear   a running BIST is aborted (falling edge)
=============== ========================================== =========================================

Each release takes two edges of the domain's clock. Counting the first rising
edge of ``ring_clk`` at which ``ring_rst_n`` is high as edge 1, a packet offered
at edges 1 and 2 is lost and the node takes packets from edge 3 on.
``me_valid`` and ``me_open`` fall at the first clk edge after ``rst_n`` is
asserted. Counting likewise on ``clk`` and ``rst_n``, ``me_open`` and
``ld_ready`` rise at edge 3, and ``me_credit`` is counted when sampled at edge 4
or later.

After a core reset no pass fetches SCALE and BIAS until 32 cycles after release
edge 3, so that an acknowledge still in flight from before the reset cannot be
taken for a new one. The memories keep their contents through every reset. No port accepts a
transfer while the logic behind it is in reset: ``ld_ready`` is low in core
reset, credits are ignored while ``me_open`` is low, and the ring passes nothing
in ring reset.

Slice ports
-----------

The slice is hardened once and placed four times. All its signal pins are on
its south edge, and every input and output passes through a register next to
its pin.

=============== === ===== ========================================================
Port            Dir Width Function
=============== === ===== ========================================================
clk             in  1     core clock
rst             in  1     synchronous reset, active high, registered at the top
rb_load         in  1     load write for this slice
rb_store        in  1     0 K store, 1 V store
rb_addr         in  8     slice address (key div 4)
rb_data         in  512   load row, or during a pass the query or dO group in
                          the low 8·ARRAY_WIDTH bits (64 bits)
rb_slot         in  1     slot strobe
rb_key_valid    in  1     with rb_slot: this slice holds a key in the slot
rb_row_end      in  1     with rb_slot: last slot of the row
cfg_backward    in  1     pass mode, static during a pass
cfg_scale       in  5     score scale exponent, static during a pass
cfg_bias        in  16    bias, static during a pass
ps_valid        out 1     partial bus: sums 0 to 63 in 64 cycles
ps_sum          out 34    running sum, two's complement, LSB 2^-16
ps_nan          out 1     NaN flag of that sum
sg_valid        out 1     one score gradient per backward slot
sg_data         out 16    dS in BF16, zero for an empty slot
bist_mode       in  1     collars selected
bist_valid      in  1     BIST operation
bist_write      in  1     write (1) or read and compare (0)
bist_addr       in  8     macro address
bist_background in  1     written and expected data are all this bit
bist_clear      in  1     clear the fail bits
bist_fail       out 8     sticky fail bits, [3:0] K0 to K3, [7:4] V0 to V3
scan_mode       in  1     test mode
scan_en         in  1     scan shift enable
scan_in         in  10    chain inputs
scan_out        out 10    chain outputs
=============== === ===== ========================================================

During a pass a slot lasts G = 64 / ARRAY_WIDTH cycles forward (8 at
ARRAY_WIDTH 8) and 2G backward (16). The cycle with ``rb_slot`` high is cycle 0
of the slot. In cycles 0 to G-1, ``rb_data`` holds query group g = 0 to G-1
(elements 8g to 8g+7 at ARRAY_WIDTH 8). Backward, cycles G to 2G-1 hold dO
groups 0 to G-1. A slice follows the strobes and has no key loop of its own.
It sends a row's 64 sums on the partial bus after its last slot, and one
``sg_data`` per backward slot, each a fixed number of cycles after the strobe,
so the four slices stay in step (the specification gives the latencies).
