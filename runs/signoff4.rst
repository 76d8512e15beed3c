.. ---------------------------------------------------------------------------
.. signoff4.rst    Release steps with the survivors' property checks
.. ---------------------------------------------------------------------------

=====================================================
Run signoff4: both releases open on a tool item alone
=====================================================

1. Run
======

Commit ``8c1eb8b`` was cloned into an empty folder with an empty build
folder and an empty home folder, and the release steps ran in turn:
``make signoff`` (103 min), ``make views`` (3 min), ``make model`` (3 min),
then ``signoff run ... --release`` on ``signoff/frm.toml`` (19 min) and on
``signoff/frm_eco1.toml`` (23 min), and ``make gds-digest``. The commit
holds the RTL and layouts of both releases with the property checks of run
``mutants4``, ``patience = 30`` in both sign-off configurations and the
mutant item of both as a ``tool:`` row. ``make signoff`` now also runs
``make slice-proof`` with the tag proofs (21 min, three side by side),
``make mutant-proof`` (10 min) and their bad cases (7 and 10 min).

2. Result
=========

Both layouts came out as in run ``rel11``. The GDS digests with the write
dates zeroed are ``678650ee8dee...`` for release 1.0 and
``b05f493678c0...`` for revision 1.1, those of release 1.1. Every figure that sign-off wrote matched run
``rel11``.

.. code-block:: text

   SIGNOFF OPEN frm (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.022064 hold_slack_ns=0.009605 power_mw=97.52 cell_area_um2=10025 synth_cells=51090
   === PASS slice-proof (1284 s)
   === PASS slice-proof-bad (434 s)
   === PASS mutant-proof (571 s)
   === PASS mutant-proof-bad (590 s)
   SIGNOFF OPEN frm_eco1 (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.023039 hold_slack_ns=0.009598 power_mw=97.537 cell_area_um2=10029 synth_cells=51353
   PASS views/corners: 2574 delay tables (2566 clock to output, 8 clock insertion, 0 other), each faster at FF than at TT and at TT than at SS; largest FF/SS ratio 0.69
   SIGNOFF FAIL frm (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL frm_eco1 (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

Every own check of ``make signoff`` passed with its bad case on both
layouts, and ``make model`` passed all four model runs. Mutants stay at 25
of 30 against a bar of 26 in both draws, with survivors 3, 9, 12, 24 and
27, each now proved by the project's own checks to change no output. The
release bars failed on that item alone for both levels.

3. Outcome
==========

Neither level ends SIGNOFF PASS, so there is no release 1.2. Releases 1.0
and 1.1 stay as they were, not signed off, open on the mutant item alone,
which ``signoff/pending`` now gives as an item of the sign-off command with
the own checks that stand in for it.
