.. ---------------------------------------------------------------------------
.. rebuild1.rst    Both releases rebuilt from a clean checkout on a new machine
.. ---------------------------------------------------------------------------

======================================================
Run rebuild1: both releases rebuilt on a new machine
======================================================

1. Run
======

Commit ``110abf5`` was cloned into an empty folder on a newly installed
machine of the same kind, with an empty build folder and an empty home
folder, and the release steps of run ``rel11`` ran there in turn:
``make signoff`` (53 min), ``make views`` (3 min), ``make model`` and
``signoff run signoff/frm_eco1.toml --release`` (13 min). The layout steps
ran at four threads and sign-off at eight. The commit holds the release
1.1 design and layouts, with two checks added since run ``rel11``: the
load-enable checker of the revision 1.1 testbench (run ``enables1``) and
the corner check of the Liberty views.

``make model`` failed at first, because the new machine had no Murphi
verifier: ``rumur: command not found``. Once Debian's ``rumur`` package
(2025.02.02) was installed, it passed all four runs. The README now names
that package.

2. Result
=========

Both layouts came out as in run ``rel11``. The GDS digests with the write
dates zeroed (``make gds-digest``) are ``678650ee8dee...`` for release 1.0,
the digest before and after the ECO work, and ``b05f493678c0...`` for
revision 1.1. Every figure that sign-off wrote matched run ``rel11``.

.. code-block:: text

   SIGNOFF OPEN frm (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.022064 hold_slack_ns=0.009605 power_mw=97.52 cell_area_um2=10025 synth_cells=51090
   SIGNOFF OPEN frm_eco1 (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.023039 hold_slack_ns=0.009598 power_mw=97.537 cell_area_um2=10029 synth_cells=51353
   PASS views/corners: 2574 delay tables (2566 clock to output, 8 clock insertion, 0 other), each faster at FF than at TT and at TT than at SS; largest FF/SS ratio 0.69
   SIGNOFF FAIL frm_eco1 (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

Every own check of ``make signoff`` passed with its bad case, on both
layouts: the four-state reset simulation, the scan shift of all 16 chains,
the clock measure, the hold report, the cell targets, the floorplan check,
the slice property check, the post-route ECO bad case, the views and the
new corner check with its bad case. The corner check passed on the views
of both releases. Mutants stay open in both, at 25 of 30 against a bar of
26, with the survivors and causes of ``signoff/pending``, and the release
bars failed on that item alone, as in run ``rel11``.
