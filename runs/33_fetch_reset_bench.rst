A second engine bench: core resets in the settings fetch
========================================================

This record follows runs/32. No RTL, constraint or layout changed, so release 1.2's figures of
runs/32 stand. It answers one fault that passed every test of continuous integration on
commit b5cc729: in ``cfg_fetch``, the flag that ends the hold after a core reset, with its
comparison inverted::

    settled <= settle_count != ($clog2(SETTLE_CYCLES))'(SETTLE_CYCLES - 1);

With it the flag rises at the first cycle after the release instead of the 32nd, so a pass
taken at once after a core reset fetches SCALE and BIAS at once. The interface (Resets) holds
that fetch until 32 cycles after release edge 3, so that the ring's answer to a request that
the reset cut is never taken for a new one.

What the fault does at the ports
--------------------------------

Two outputs show it, both in a pass whose command is taken at the release:

* Its first link beat comes early. The hold puts 31 cycles before the fetch of a command taken
  at release edge 4; without it the pass fills in the 73 to 76 cycles of the specification
  (Fill and throughput).
* Its sums can use another head's BIAS. When the reset falls after the ring domain has sampled
  the request and the new request rises before the ring's acknowledge of the old one is seen,
  the core takes that acknowledge as its answer, with the data that the ring latched for head
  0, where the fetch head returns in reset.

The locked bench's ``resets`` run resets the core in passes, but always with a pass taken some
cycles after the release, or with the reset far from a fetch, so it shows neither. The bench is
locked, so the test is a second bench of the engine.

The second bench
----------------

``tests/bench/attn_fetch_tb.sv`` (top ``attn_fetch_tb``) reuses the locked bench's classes,
scoreboard and reference model, with its own harness at the locked bench's clock phases. After
the start-up it writes BIAS 20, 512 and -512 to heads 0, 2 and 3, loads four keys and two rows
and runs 60 steps. Each step starts a forward pass of four keys and two rows with head 2 or 3,
drops ``rst_n`` at 0.85 of the cycle 0 to 19 cycles after the command was taken, holds it 1 to
3 cycles, and offers a pass of the other head through the reset, which is taken at release
edge 4, the first that ``ld_ready`` allows. Placing the reset at a fixed point of the cycle
and stepping offset and hold walks it over every point of the fetch handshake at each of the
four clk cycles of a ring_clk period. Each pass after a reset is checked twice:

* the scoreboard's sums with its own head's BIAS;
* its first beat no sooner than 100 - k cycles after the command, for a command taken k cycles
  after edge 3: 32 - k cycles to the first fetch, at least 14 cycles of fetch, and 54 from the
  slot strobe to the first beat of a forward pass of four keys (the specification, Fill and
  throughput).

The run also fails if any of the 60 steps gives no first beat.

Results
-------

All in Verilator at a 1.0 ns clk period, seed 1 unless given.

======================================== ============================================================
Run                                      Result
======================================== ============================================================
RTL as committed, seeds 1, 2, 3          BENCH PASS; 60 steps, 488 beats; first beats 101 to 104
                                         cycles after a command at edge 4 (bound 99)
RTL as committed, four-state simulator   BENCH PASS (``make bench-fetch-four-state``, 4 s)
RTL with the fault, seeds 1, 2, 3        BENCH FAIL, 84 errors: 60 first beats 62 to 81 cycles
                                         after the command, and 24 beats with wrong sums: all 8
                                         beats of 3 passes that took head 0's BIAS
======================================== ============================================================

A first version of the steps placed the reset at a random point of the cycle and released it
at a random point, as the locked bench's core resets do. It caught the fault by its sums only
(it had no fill check) in one step of 24 on two seeds of three, and in none on seed 1: the
wrong data needs the reset to fall within one clk cycle of a given phase of ring_clk. The fixed
placement catches it by its fill in every step and by its sums in three steps of 60 (hold 0 at
offset 9, hold 1 at offset 8, hold 2 at offset 7), on every seed tried. In six more steps the
core took the cut request's answer too (first beats 62 to 65 cycles after the command), but
the ring had latched the data after the new head reached it, so the sums were right.

Sign-off
--------

``signoff/attn_engine.toml`` names the second bench as an ``extra_bench``, which the sign-off's
mutants and coverage checks run beside the locked bench, though not at a release; its bench
check runs the locked bench alone. Two ``[[fault]]`` entries plant the fault from
``tests/faults/fetch_settle_inverted.patch`` and require ``make bench-fetch`` to fail, once
printing the fill error and once the sums error. ``make ci`` now runs the faults check with the
engine's function checks.

``make ci-function`` on this change (the engine with lock, design, bench, mutants, coverage and
faults; the slice with lock, design and bench) passed in 11 minutes 47 seconds at
``MUTANT_JOBS=8``:

* faults: 2 of 2 (126 s);
* mutants: 27 of 30 caught over all modules and 20 of 20 in control logic, with the same three
  survivors as runs/32 (``u_reduce.value_valid`` stuck at 1, a reset constant of
  ``u_slice2``'s slot-phase register, ``u_cfg_fetch.acknowledge_synced`` stuck at 1 in the
  copy of ``pass_scale``) and the same two set aside; the second bench catches none of them;
* coverage: 98.9% of lines and 95.7% of branches by the locked bench alone.

Open
----

* The fault is in no draw of the sign-off's mutants check, so that check does not see it; the
  faults check does.
* The fill bound holds 2 cycles in hand: the passes fill in 101 to 104 cycles against 99.
* The second bench runs the clocks at one phase of ring_clk to clk, the locked bench's. Its
  steps cover each of the four clk cycles of a ring_clk period, not other fractions of a cycle.
* The harness repeats the locked bench's closing lines (verdict and beat count), which the
  locked file cannot share.
