Mutants of the engine bench
===========================

The first sign-off mutant run on the engine (commit a237d6a, ``--only
mutants -j 6``, 832 s) failed::

    FAIL  mutants      1 of 2 items passed, 832 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent, 1 set aside)

Eight mutants of the general draw and three of the control draw survived.
Each got a better test, and none changed the design.

================================================ ==============================================
Survivor                                         Test added
================================================ ==============================================
E5M2 NaN detection in lane 11 of the score array infinity and NaN at every dO element, both signs
reduce_round leading-zero count, bit 35          forward outputs between 2^18 and 2^19
link_tx counts credits while me_open is low      link partner sends credits until it sees me_open
BIST fail return of slice 0                      stuck bits in slice 0 K2, slice 1 V1 and dO1
ring reset released one edge early               exact release edges of the ring and the link
bist_ctrl abort in the final drain               TAP reset landing in the drain, TCK stopped
bist_ctrl request after an abort                 duration of the next test against a clean run
================================================ ==============================================

The second run (the bench of commit 1a62715, ``-j 8``, 621 s) passed::

    PASS  mutants      2 of 2 items passed, 621 s

The general draw has 27 of 30 caught (26 needed) and one set aside; the
control draw has 20 of 20, three of them proved equivalent. Three survivors
remain, and we found no legal input that makes them visible at a port:

* ``reduce.sv``, ``value_valid`` stuck at 1 in the beat-complete test. The
  drain always sends a row's 64 values back to back, and a reset or a pass
  start clears the element count, so the count never rests at 15 without a
  valid value.
* ``slot_phase.sv``, the forward follower's ``running`` reset to 1. After reset
  it runs one empty slot, which adds zero to each sum, reads no V and
  captures nothing, and no strobe can arrive within 32 cycles of reset.
* ``cfg_fetch.sv``, the acknowledge condition stuck at 1. The pass settings
  then follow the hold register while the fetch waits, but the value taken at
  the acknowledge is the same, and no pass can start while a fetch waits.

A monitor in a scratch copy of the bench counted these conditions over all
runs (the element count at 15 without a valid value, slice activity while a
fetch waits) and found none. The monitors are not part of the bench, since
they look inside the design.

Slice level
-----------

The slice's own sign-off run draws its mutants inside the slice's modules
and runs the same engine bench. Its first draw failed the control bar (13 of
20 caught, 14 needed). New checks in the ``special`` run (a NaN V element at a
different lane in each of 13 keys, a single infinity at every dO element over
64 rows, subnormal V and dO in a 64-row backward pass) caught the drain's NaN
select, the score array's negative-infinity update and a lane-13 alignment
bit. The rerun passed::

    PASS  mutants      2 of 2 items passed, 398 s

with 29 of 30 and 15 of 20 caught. The survivors change no port: a delay
line's stage shifting during reset is cleared by the slice's reset of at least
two cycles, the collar's BIST valid held high repeats the first w0 write, its
read-pending flag only reloads a word the port already holds, and the dS
gain-zero path needs p of exactly 0 or 1, which the fit never gives.
