.. ---------------------------------------------------------------------------
.. rel13.rst    Release run of the dense derivative
.. ---------------------------------------------------------------------------

==========================================================================
Run rel13: the dense derivative from a clean checkout, not signed off
==========================================================================

1. Release run
==============

Commit ``228400d`` was cloned into an empty folder with an empty build
folder and an empty home folder, beside the locked limits, and the
following ran there in turn: ``make signoff`` (146 min), ``make views``
(7 min), ``make model`` (4 min), ``signoff run signoff/frm_dense.toml
--release`` (15 min) and ``make gds-digest``. ``make signoff`` built all
four levels to GDS and signed them off in turn, each with ``--record`` and
its own checks, while the survivor proofs of release 1.0 and of the grade
ran in a second lane and those of the derivative in a third. CI ran
``.ci/run`` from a clean clone of the same commit with an empty environment
and home just before the release run, alone on the machine, and passed in
1,176 s with all three lanes' steps passing.

2. Results
==========

Releases 1.0, 1.1 and 1.2 ended SIGNOFF OPEN with mutants as their only
open item, and the derivative with mutants and equivalence against
synthesis, both rows of the sign-off command in ``signoff/pending``. Every
draw caught 25 of 30, with survivors 3, 9, 12, 24 and 27. Every own check
of the four levels passed with its bad case, the survivor proofs passed on
the sources of release 1.0, on the grade's copy and on the derivative's
copy, ``make views`` passed with the corner check on all four sets of
Liberty views, and ``make model`` passed all four model runs. The
derivative's release bars failed on mutants and equivalence alone, with 28
checks passing, the record check among them with its 19 figures equal to
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF OPEN frm (not signed off): 27 passed; open: mutants
   SIGNOFF OPEN frm_eco1 (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN frm_1100 (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN frm_dense (not signed off): 27 passed; open: mutants, equiv
   SIGNOFF FAIL frm_dense (not signed off): 28 passed; failed: mutants, equiv   (--release)

Every sign-off figure of the four levels equals the record: releases 1.0,
1.1 and 1.2 those of run ``rel12``, and the derivative those of run
``dense4`` (setup +16.8 ps, hold +7.9 ps, 96.5 mW, 10,173 um2, 51,353
synthesized cells). The record in ``runs/signoff.csv`` did not change, and
the equivalence check left the same 15 spare flops undecided. The GDS
digests with the write dates zeroed are these.

=================  ====================  ======================================
Level              Digest                Compared with
=================  ====================  ======================================
Release 1.0        ``678650ee8dee...``   run ``rel12``, equal
Revision 1.1       ``b05f493678c0...``   run ``rel12``, equal
Grade (1.2)        ``d246c79c8353...``   run ``rel12``, equal
Dense derivative   ``b3cce15e733c...``   the build of run ``dense4``, equal
=================  ====================  ======================================

``runs/rel13_signoff.txt`` keeps the verdict lines of the four sign-offs,
the derivative's release bars and the digests.

3. Outcome
==========

The derivative ends SIGNOFF OPEN on two items of the sign-off command, the
mutant item of every release and the equivalence check against synthesis,
which cannot decide 15 of the spare flops in the chains. It is therefore
not release 1.3 and is not signed off. Both items stand in
``signoff/pending``, the project's own checks stand in for them, and
nothing else is open. Releases 1.0, 1.1 and 1.2 keep their digests.
