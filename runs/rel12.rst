.. ---------------------------------------------------------------------------
.. rel12.rst    Release run of the 1,100 MHz grade
.. ---------------------------------------------------------------------------

===========================================================
Run rel12: release 1.2, the 1,100 MHz grade, not signed off
===========================================================

1. Release run
==============

Commit ``ddde32e`` was cloned into an empty folder with an empty build
folder and an empty home folder, beside the locked limits, and the
following ran there in turn: ``make signoff`` (97 min), ``make views``
(5 min), ``make model``, ``signoff run signoff/frm_1100.toml --release``
(18 min) and ``make gds-digest``. ``make signoff`` built all three levels
to GDS and signed them off in turn, each with ``--record`` and its own
checks, while the survivor proofs of release 1.0 and of the grade ran in a
second lane (86 min on three threads). ``make model`` first stopped at
once, since the Murphi verifier rumur was not installed on this machine;
it was installed from its Debian package, as the README lists, and ``make
model`` then passed in 4 minutes 26 s, beside the release bars. CI ran
``.ci/run`` from a clean clone of the same commit with an empty environment
and home in the first 19 minutes of the same run and passed in 1,149 s,
with both lanes' steps passing.

2. Results
==========

Every level ended SIGNOFF OPEN with mutants as its only open item, 25 of 30
caught against a bar of 26, with survivors 3, 9, 12, 24 and 27 in each
draw. Every own check passed with its bad case, the survivor proofs passed
on the sources of release 1.0 and on the grade's copy, ``make views``
passed with the corner check on all three sets of Liberty views, and
``make model`` passed all four model runs. The release bars of the grade
failed on mutants alone, with 29 checks passing, the record check among
them with its 19 figures equal to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF OPEN frm (not signed off): 27 passed; open: mutants
   SIGNOFF OPEN frm_eco1 (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN frm_1100 (not signed off): 28 passed; open: mutants
   SIGNOFF FAIL frm_1100 (not signed off): 29 passed; failed: mutants     (--release)

Every sign-off figure of the three levels equals the record: releases 1.0
and 1.1 those of run ``rel11``, and the grade those of run ``grade2``
(setup +43.9 ps, hold +9.1 ps, 108.4 mW, 10,173 um2, 51,438 synthesized
cells). The record in ``runs/signoff.csv`` did not change. The mutant
item was tried again in each level's draw on this run and gave the same
verdict. The GDS digests
with the write dates zeroed are these.

=============  ====================  ======================================
Level          Digest                Compared with
=============  ====================  ======================================
Release 1.0    ``678650ee8dee...``   release 1.1's, equal
Revision 1.1   ``b05f493678c0...``   release 1.1's, equal
Grade          ``d246c79c8353...``   the build of run ``grade2``, equal
=============  ====================  ======================================

``runs/rel12_signoff.txt`` keeps the verdict lines of the grade's sign-off
and release bars and the digests.

3. Outcome
==========

The grade ends SIGNOFF OPEN on the mutant item alone, with the survivors of
revision 1.1 proved by the project's own checks on its sources, so it is
release 1.2 and is not signed off. The item stands in ``signoff/pending``
as one of the sign-off command. Nothing else is open.
