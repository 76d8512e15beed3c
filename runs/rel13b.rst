.. ---------------------------------------------------------------------------
.. rel13b.rst    Release run of release 1.3
.. ---------------------------------------------------------------------------

=======================================================================
Run rel13b: release 1.3, the dense derivative, from a clean checkout
=======================================================================

1. Release run
==============

Commit ``06de059`` was cloned into an empty folder with an empty build
folder and an empty home folder, and the following ran there in turn:
``make signoff`` (140 min), ``make views`` (6 min), ``make model`` (4 min),
``signoff run signoff/frm_dense.toml --release`` (24 min) and ``make
gds-digest``. ``make signoff`` built all four levels to GDS and signed them
off in turn, each with ``--record`` and its own checks, beside the survivor
proofs of release 1.0 and the grade in a second lane and those of the
derivative in a third. For part of the run the machine also carried CI and
the checks of revision 1.2, so the times are longer than alone.

2. Results
==========

All four levels ended SIGNOFF OPEN with mutants as their only open item, a
row of the sign-off command in ``signoff/pending``. Every draw caught 25 of
30, with survivors 3, 9, 12, 24 and 27. Every own check of the four levels
passed with its bad case, the spare check's tree item among them, and the
survivor proofs passed on the sources of release 1.0, on the grade's copy
and on the derivative's copy. ``make views`` passed with the corner check
on all four sets of Liberty views, and ``make model`` passed. The
derivative's release bars failed on mutants alone, with 29 checks passing,
equivalence against synthesis and the record check with its 19 figures
among them.

.. code-block:: text

   SIGNOFF OPEN frm (not signed off): 27 passed; open: mutants
   SIGNOFF OPEN frm_eco1 (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN frm_1100 (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN frm_dense (not signed off): 28 passed; open: mutants
   SIGNOFF FAIL frm_dense (not signed off): 29 passed; failed: mutants   (--release)

The derivative's 100 sign-off figures equal those of run ``dense5`` but
the RTL simulation's wall time, and ``runs/signoff.csv`` did not change.
The GDS digests with the write dates zeroed are these.

=================  ====================  ======================================
Level              Digest                Compared with
=================  ====================  ======================================
Release 1.0        ``678650ee8dee...``   run ``rel12``, equal
Revision 1.1       ``b05f493678c0...``   run ``rel12``, equal
Grade (1.2)        ``d246c79c8353...``   run ``rel12``, equal
Release 1.3        ``867a1e6923bb...``   the build of run ``dense5``, equal
=================  ====================  ======================================

``runs/rel13b_signoff.txt`` keeps the verdict lines, the release bars and
the full digests.

CI ran ``.ci/run`` from a clean clone with an empty environment and home:
on the release commit ``06de059`` in 1,260 s, beside the release run's
first hour, and on commit ``7ffc59e``, which adds the revision 1.2 copy's
model test, bench, reset simulation and equivalence to the grade's lane, in
1,367 s, beside the release run's last sign-off. Both passed every step.
Neither was timed alone on the machine.

3. Outcome
==========

The derivative ends SIGNOFF OPEN with nothing open but the mutant item, a
true item of the sign-off command whose survivors the project's property
checks prove to change no output. It is release 1.3, on commit
``06de059``, and it is not signed off while that row stays open. Releases
1.0, 1.1 and 1.2 keep their digests.
