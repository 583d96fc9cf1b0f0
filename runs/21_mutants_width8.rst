Mutants at array width 8
========================

With the RTL at ``ARRAY_WIDTH = 8`` we ran the mutant check at both levels
(``signoff run signoff/<level>.toml --only mutants -j 6``), first with the bench
as it stood after the width change and then with the one new check below. The
draw comes from the RTL's text, so both rounds drew the same mutants. Both
levels passed their bars before and after, and the slice's control draw had
the least room (15 of 20 against a bar of 70%)::

    attn_engine  PASS  mutants      2 of 2 items passed, 525 s
                 all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 2 set aside)
                 control 100 % (at least 70), 20 of 20 caught (3 others proved equivalent)
    attn_slice   PASS  mutants      2 of 2 items passed, 231 s
                 all 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
                 control 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)

The engine kept the three survivors of the earlier rounds at width 16. The
slice kept six of them and drew one new one, the clock of a drain group's
clock gate inverted. Its two delay-line survivors are now the last stage of
``u_start`` and of ``u_replay``, each shifting where it should clear.

BIST over full memories
-----------------------

Two survivors were collars of slice K macros (``u_key1`` and ``u_key2``) whose
registered BIST valid is stuck at 1. Such a collar reads and compares in the
first cycle of BIST mode, one cycle before the first operation, at the address
and background of the last operation that reached it. That is the final r0 at
address 255 of the previous test, and the bench never loaded data there
between two tests, so the extra compare always met zeros.

March C- writes every word before it reads it, so a test on good memories must
pass whatever they held. The BIST run now loads all 1,024 keys and 128 rows
before the test that waits behind a pass, and expects done, pass and an empty
map. The run costs about 2,200 more cycles (bist 4.4 s in Verilator and 11.8 s
in the four-state simulator, the whole bench 18.4 s and 56 s). Every run
passes on the design in both. With the mutants on, it reports::

    BIST status after a run held behind a pass: expected busy 0 done 1 pass 1 map 000000000,
        seen busy 0 done 1 pass 0 map 002020202        (u_key1, K1 of every slice)
        seen busy 0 done 1 pass 0 map 004040404        (u_key2, K2 of every slice)

Survivors that stay
-------------------

We found no legal input that shows the other eight at a port.

* ``slot_gain_zero`` stuck at 0 only matters for p of exactly 0 or 1.
  ``model/sigmoid_range.py`` computes the fit from the RTL table for all
  2^17 codes of x, agrees with the model on every one, and gives p from 22 to
  65,514. The smallest gain P(2^16 - P) is 1,441,308. x is the fit's only
  input, so g is never zero and the gain-zero path (an infinite dP times a zero
  gain gives NaN) can never act. This is a finding for the specification: as
  written, that rule and its logic in the gradient unit serve no function.
* The last stage of ``u_start`` (depth 6) and of ``u_replay`` (depth 18)
  shifting in reset. Their own input stage is cleared at the first reset edge,
  so they hold zero from the second. Every core reset reaches the slices for
  at least two edges, because the reset is released through two stages and
  re-registered once at the top and once in the slice. Only in scan mode, where
  ``rst_n`` drives the reset directly, could a reset last one edge.
* ``read_pending`` stuck at 1 in ``u_key2`` reloads the read register in every
  cycle. The memory's port changes only in a cycle that accesses it, and
  outside reads those are load or BIST writes, which never fall between a read
  and the use of its data. The register therefore takes the word that it
  already holds, or one that a later read replaces before any use.
* The inverted clock of drain group 5's clock gate copies that group half a
  cycle early, at the falling edge of the same cycle, with the same sums. The
  drain sends group 5 as sums 40 to 47, from 36 to 43 cycles after the copy,
  and the next copy comes at least 64 cycles on, because a forward row lasts
  at least 64 cycles. The two versions differ only at the rising edge that
  closes the copy cycle, and the drain then has group 0 selected.
* ``value_valid`` stuck at 1 in ``reduce`` makes a beat whenever the element
  count rests at 15. The drain sends its 64 sums back to back, a pass start
  clears the count, and a core reset clears it while the slices drain for two
  more edges, of which at most one value gets through. The count can rest at
  0 or 1 only.
* ``slot_phase``'s forward follower released from reset as running adds one
  empty slot of zero terms to the sums. Its key-valid, row-start and row-end
  tags are cleared by the same reset, so the sums keep their values, no V is
  read and nothing is copied to the drain.
* ``cfg_fetch`` with the acknowledge stuck at 1 for ``pass_scale`` lets SCALE
  and BIAS follow the ring's hold register while a fetch waits, and takes the
  same value at the acknowledge. The slices use them only for p, and no slot
  is in flight while a fetch waits.

A monitor in a scratch copy of the bench (not committed, as it reads inside
the design) ran all twelve runs in Verilator. It saw the reduce count at 15
without a value in no cycle and at most 0 at any pass start. The nearest
slice activity (score, sum or gradient valid in slices 0 and 3) ended 13
cycles before a fetch request began. Group 5 of the drain was copied at least
64 cycles apart, and the slice's reset lasted at least 3 edges (the bench's
shortest core reset; a pulse between two edges gives 2).

================================ ======== ====================================================
Survivor                         Level    Test added, or why it stays
================================ ======== ====================================================
``u_key1.valid_q`` stuck at 1    slice    BIST behind a pass over full memories (caught)
``u_key2.valid_q`` stuck at 1    slice    BIST behind a pass over full memories (caught)
``slot_gain_zero`` stuck at 0    slice    p lies in [22, 65514] for every x (enumeration)
``u_start`` last stage in reset  slice    reset lasts two edges at least, stage clears
``u_replay`` last stage in reset slice    reset lasts two edges at least, stage clears
``u_key2.read_pending`` at 1     slice    reloads only a word the port already holds
drain group 5 gate clock         slice    copy moves half a cycle, read 36 cycles later
``u_reduce.value_valid`` at 1    engine   count never rests at 15 (monitor: 0 cycles)
``u_weight.running`` reset to 1  engine   empty slot adds exact zeros, copies nothing
``cfg_fetch`` acknowledge at 1   engine   no slot in flight during a fetch (monitor: 13 cycles)
================================ ======== ====================================================

After the change
----------------

The same runs on the new bench gave::

    attn_engine  PASS  mutants      2 of 2 items passed, 566 s
                 all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 2 set aside)
                 control 100 % (at least 70), 20 of 20 caught (3 others proved equivalent)
    attn_slice   PASS  mutants      2 of 2 items passed, 205 s
                 all 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
                 control 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

Both collar mutants are now caught by the bist run, and the slice's control
draw rose from 75% to 85%. The eight survivors in the table remain.

Not checked: the scan-mode reset of one edge, since the bench runs no
functional traffic in scan mode, and the gain-zero path with a p forced to 0
or 1, which needs a change of the design.
