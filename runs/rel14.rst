.. ---------------------------------------------------------------------------
.. rel14.rst    Release run of release 1.4
.. ---------------------------------------------------------------------------

=======================================================================
Run rel14: release 1.4, revision 1.2 on the derivative, from a clean checkout
=======================================================================

1. Release run
==============

Commit ``5d791a5`` was cloned into an empty folder with an empty build
folder and an empty home folder, and the following ran there in turn:
``make signoff`` (181 min), ``make views`` (7 min), ``make model`` (4 min),
``signoff run signoff/frm_dense_eco1.toml --release`` (20 min)
and ``make gds-digest``. ``make signoff`` built all five levels to GDS and
signed them off in turn, each with ``--record`` and its own checks, the
revision 1.2 ECO last, from the derivative's layout built in the same run,
beside the survivor proofs of release 1.0 and the grade in a second lane
and those of the derivative and of the revision 1.2 copy in a third. A
first start on commit ``81c4364`` was stopped in its first minutes, when
run ``eco12d`` found the mapping's fault with the new spare list.

2. Results
==========

All five levels ended SIGNOFF OPEN with mutants as their only open item, a
row of the sign-off command in ``signoff/pending``. Every draw caught 25 of
30, with survivors 3, 9, 12, 24 and 27. All 98 steps of ``make signoff``
passed: every own check of the five levels with its bad case, and the
survivor proofs on the sources of release 1.0, on the grade's copy, on the
derivative's copy and on the revision 1.2 copy (slice proof 23 min,
mutant proof 14 min). ``make views`` passed with the corner check on all
five sets of Liberty views (2,574 delay tables each), and ``make model``
passed. The release bars of revision 1.2 failed on mutants alone, with 29
checks passing, equivalence against synthesis, the frozen table and the
record check with its 19 figures among them.

.. code-block:: text

   SIGNOFF OPEN frm (not signed off): 27 passed; open: mutants
   SIGNOFF OPEN frm_eco1 (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN frm_1100 (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN frm_dense (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN frm_dense_eco1 (not signed off): 28 passed; open: mutants
   SIGNOFF FAIL frm_dense_eco1 (not signed off): 29 passed; failed: mutants   (--release)

Revision 1.2's frozen table passed 5 of 5 items and its goals 9 of 9, the
goal of at most 72 nets rerouted among them (72). Its 100 sign-off
figures equal those of run ``eco12c`` but the RTL simulation's wall time,
and ``runs/signoff.csv`` did not change. The GDS digests with the write
dates zeroed are these.

=================  ====================  ======================================
Level              Digest                Compared with
=================  ====================  ======================================
Release 1.0        ``678650ee8dee...``   run ``rel13b``, equal
Revision 1.1       ``b05f493678c0...``   run ``rel13b``, equal
Grade (1.2)        ``d246c79c8353...``   run ``rel13b``, equal
Release 1.3        ``867a1e6923bb...``   run ``rel13b``, equal
Release 1.4        ``c6ba0034b05e...``   runs ``eco12c`` and ``eco12d``, equal
=================  ====================  ======================================

``runs/rel14_signoff.txt`` keeps the verdict lines, the release bars and
the full digests. CI was not run beside this release run. After it,
``.ci/run`` passed from a clean clone of commit ``7a934e3`` (this record's
commit) with an empty environment and home in 899 s, alone on the machine.

3. Outcome
==========

Revision 1.2 on the derivative ends SIGNOFF OPEN with nothing open but the
mutant item, a true item of the sign-off command whose survivors the
project's property checks prove to change no output. It is release 1.4,
on commit ``5d791a5``, and it is not signed off while that row stays open.
Releases 1.0 to 1.3 keep their digests.
