.. ---------------------------------------------------------------------------
.. drain1.rst    Drain of full buffers of unaligned packets
.. ---------------------------------------------------------------------------

=====================================================================
Run drain1: drain of full buffers of unaligned packets
=====================================================================

1. Cause
========

Specification, section 4.5, requires 16 segments per ``clk_fab`` cycle
while a full buffer of good packets drains with ``fab_ready`` high. Every
full-buffer check of the testbench (``workload`` and the ``fab_ready``
patterns of ``ready``) filled the buffer with 64-byte packets. These sit
two to a word, aligned, so no word holds the start of a third packet, and
the reader's third prefetched descriptor is never needed to take a word
whole. A descriptor fetch that waits for one more place of prefetch room
than a pair needs (``frm_packer.sv``, line 456, ``>`` for ``>=``) keeps
the prefetch two descriptors lower while the buffer drains, and passed
every run of CI. In the simulator of ``tools/`` its end cycles differed
from those of the RTL in one test and seed of 51 (``fab_reset``, seed 2,
by two ``clk_core`` cycles), with no check failing.

2. Change
=========

Commit ``807d326`` changes ``eco/rev13/tb.patch``. The test
``drain_lengths``, in the run with ``ready``, fills the buffer to 3,840
segments with ``fab_ready`` low, with packets of 65, 68, 72, 73, 80, 100,
136 and 200 bytes in turn, and then with random lengths from 64 to 136
bytes, and drains each with ``fab_ready`` high. Every ready cycle after
the six words read ahead must take 16 segments. The scoreboard counts
pending segments by whole packets, so the count ends with the last two
packets pending, where a drain leaves partial words. At nine segments a
packet (65 to 72 bytes) most words hold the ends of two packets and the
start of a third.

Commit ``25bcec7`` adds ``make frm_dense_rev13-drain-lengths``, the test
in the four-state simulator on the revision 1.3 copy, and its bad case
``frm_dense_rev13-drain-lengths-bad``, the same run on the copy edited by
``tests/cases/drain_bad/fetch_room.sed``, which must report short ready
cycles. Both are own checks of the level and steps of CI's grade lane.

3. Test before and after
========================

The following table gives the runs on the revision 1.3 copy and on the
copy with the fault.

=====================================  ==========================  ==========================
Run                                    Revision 1.3                With the fault
=====================================  ==========================  ==========================
simulator of ``tools/``, every other   no check fails              no check fails
test, seeds 1 to 3
simulator of ``tools/``,               passes on each              fails on each: 51, 52 and
``drain_lengths``, seeds 1 to 6                                    52 short cycles at 65, 68
                                                                   and 72 bytes, 0 to 4 with
                                                                   random lengths
sign-off bench, ``--only design,       passes in ``make            15 of 16 runs pass; run
bench``                                signoff-frm_dense_rev13``   ``ready,drain_lengths``
                                       (section 4)                 fails at 65 bytes with 51
                                                                   short cycles
=====================================  ==========================  ==========================

A scan of the RTL in the simulator of ``tools/``, one full buffer for
every packet length from 64 to 200 bytes, found no short ready cycle. The
fault gave 51 to 53 short cycles at every length from 65 to 72 bytes and
none at any other length. A first form of the test, which ended the count
with 48 segments pending as the 64-byte checks do, reported one short
cycle at 200 bytes on the RTL. That cycle was the last word of the drain,
with 11 segments, since the pending count fell by a whole packet of 25
segments at a time. The count now ends with two packets pending.

4. Sign-off
===========

The machine was new, so ``make signoff-frm_dense_rev13`` on commit
``25bcec7`` rebuilt the copy's layout from the committed files, in about
3 minutes, before signing it off. The GDS digest with the write dates
zeroed is ``d7163ca533a1...``, that of release 1.5 in run ``rel15``. The
first sign-off failed the frozen item and the utilization bad case,
because the derivative's routed layout and the placement of release 1.0,
which they read, were not yet built. Both were then built, the
derivative's GDS digest being ``867a1e6923bb...``, that of release 1.3,
and the sign-off ran again (55 min).

It ended SIGNOFF OPEN on the mutant item alone, 28 passed: bench 16 of 16
runs, ``ready,drain_lengths`` among them, coverage, gate-level simulation
24 of 24, and the frozen ports, pins, pin order and outline, equivalence,
timing, clocks, crossings, DRC and LVS of the rebuilt layout. The draw
caught 25 of 30 with the survivors 3, 9, 12, 23 and 26, and the control
draw 18 of 20, as in run ``rest1``. The record check wrote the level's 17
figures to ``runs/signoff.csv`` unchanged. Every own check of the level
passed, 20 steps with their bad cases, the drain of unaligned packets and
its bad case among them, with the figures of run ``rel15``: setup +19.0 ps
at SS, hold +8.8 ps at FF, ``clk_core`` skew 67.8 ps, the widest crossing
pair 52.1 ps, hold buffers 397.65 um2 (3.90%) and 2,842 SLVT cells of
65,342 (4.3%). The survivor proofs passed on the copy (5 of 5 properties,
55 min). ``signoff run signoff/frm_dense_rev13.toml --release`` then ended
SIGNOFF FAIL on the mutant item alone, 29 passed, with the record 19 of 19
(44 min), as in run ``rest1``. An excerpt is in
``runs/drain1_signoff.txt``.

5. CI
=====

CI passed from a clean clone of commit ``840aa00`` with an empty
environment and home in 2,225 s alone on the machine, 17 min over the aim
of 20. The grade lane set the time, with revision 1.3's function checks at
1,497 s against 910 s in run ``ci18``. Of their bench item (1,094 s) the
build of the sign-off bench's simulation took 818 s and the twelve runs
267 s, ``ready,drain_lengths`` among the first to end. This machine builds
that simulation more slowly than the earlier one: the same bench item took
2,365 s in the sign-off of section 4 against 1,396 s in run ``rest1``, and
the function checks of revision 1.1, which this change does not touch,
took 901 s.

6. Not shown
============

* The testbenches of releases 1.0 to 1.4 are locked and have no
  ``drain_lengths`` test, so the fault passes every run of levels
  ``frm``, ``frm_eco1``, ``frm_1100`` and ``frm_dense``. The test runs
  only on revision 1.3.
* The drain is judged with ``fab_ready`` high. The patterns of ``ready``
  on full buffers still hold 64-byte packets only.
