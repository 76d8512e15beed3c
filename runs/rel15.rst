.. ---------------------------------------------------------------------------
.. rel15.rst    Release run of release 1.5
.. ---------------------------------------------------------------------------

========================================================================
Run rel15: release 1.5, revision 1.3 on the derivative, from a clean checkout
========================================================================

1. Changes after run rev13a
===========================

A review of revision 1.3 (design review, section 9) found two faults of
the slave at the edge at which the fab reset takes effect. With a core
reset seen, a fab reset taking effect between the two ERROR cycles turned
the second into OKAY, and without one it retracted the ERROR into wait
states (R1). With both resets taking effect at once, a zero-wait transfer
in its data phase ended with OKAY (R2). The slave's outputs now hold a
pending data phase through the fab reset with or without a core reset and
complete a started ERROR (commit ``131a903``). The new test
``access_reset_edge`` failed on the earlier patches with 49 errors and
passes, and the sign-off bench of the copy passed 16 of 16 runs. The
review's conditions on the bus reset and on leaving shift mode went into
the interface specification and the integration notes.

A first release run on commit ``d94e9e0`` was stopped after 15 minutes,
when the review's findings came in, and CI on that commit with it.

2. Release run
==============

Commit ``b5bea8e`` was cloned into an empty folder with an empty build
folder and an empty home folder. ``make signoff`` ran there (193 min),
building the five levels to GDS and signing them off in turn, each with
``--record`` and its own checks, beside the survivor proofs in two lanes.
``signoff run signoff/frm_dense_rev13.toml --release`` was started in the
clone as soon as the level's run with ``--record`` had written its rows,
beside its own checks (10 min), and ``make views`` (7 min), ``make model``
(4 min) and ``make gds-digest`` ran after ``make signoff``. The driver's
own start of the release bars after ``make signoff`` was stopped, since
they were already running. The revision 1.3 layout was built in the clone
ahead of its turn in the same lane, with the same command and content
stamps, while the derivative was being signed off, and its turn found it
up to date.

3. Results
==========

All five levels ended SIGNOFF OPEN with mutants as their only open item, a
row of the sign-off command in ``signoff/pending``. Every draw caught 25 of
30. The draws of 1.0, 1.1, the grade and the derivative have survivors 3,
9, 12, 24 and 27, and that of revision 1.3 numbers the same five mutations
3, 9, 12, 23 and 26. All 100 steps of ``make signoff`` passed: every own
check of the five levels with its bad case, and the survivor proofs on the
sources of release 1.0, on the grade's copy, on the derivative's copy and
on the revision 1.3 copy (slice proof 36 min, mutant proof 12 min).
``make views`` passed with the corner check on all five sets of Liberty
views, and ``make model`` passed, the buffer model's new counterexample
run among them. The release bars of revision 1.3 failed on mutants alone,
with 29 checks passing, the record check with its 19 figures among them.

.. code-block:: text

   SIGNOFF OPEN frm (not signed off): 27 passed; open: mutants
   SIGNOFF OPEN frm_eco1 (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN frm_1100 (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN frm_dense (not signed off): 28 passed; open: mutants
   SIGNOFF OPEN frm_dense_rev13 (not signed off): 28 passed; open: mutants
   SIGNOFF FAIL frm_dense_rev13 (not signed off): 29 passed; failed: mutants   (--release)

Worst slack of revision 1.3 in ps at every mode and corner, beside the
first layout of run ``rev13a``:

==========  ==========  ==========  ==========  ==========
Mode,       Setup       Setup,      Hold        Hold,
corner                  rev13a                  rev13a
==========  ==========  ==========  ==========  ==========
func SS     +19.0       +8.6        +24.2       +28.4
func TT     +32.4       +25.0       +18.4       +18.1
func FF     +38.9       +34.8       +8.8        +8.9
shift SS    +864.9      +892.1      +19.5       +12.6
shift TT    +914.3      +928.9      +18.4       +17.3
shift FF    +940.6      +948.2      +8.8        +8.9
==========  ==========  ==========  ==========  ==========

The own checks on the released layout gave ``clk_core`` insertion 275.0 ps
and skew 67.8 ps at SS (rev13a: 257.7 and 37.3 ps), ``clk_fab`` 226.5 and
18.2 ps, the widest pair of crossing registers 52.1 ps apart at SS (rev13a:
28.2 ps), hold buffers 397.65 um2 (3.90%: crossing 1.04, macro 72.71, scan
123.35 and other 200.56 um2), SLVT 4.3% and 65,342 placed cells. The
tree builder gave this layout more skew on ``clk_core`` than the first
one. Both figures meet their limits, and no change was made for them.
Global routing left 3 tracks over the derated capacity, each with free
tracks, and detailed routing 0 violations. Power was 96.7 mW (E) and
static IR drop 0.70% (E). The own crossing check gave the other levels
the figures of run ``cross1``: 30.6, 29.9, 20.4 and 20.5 ps at SS.

The GDS digests with the write dates zeroed are these.

=================  ====================  ======================================
Level              Digest                Compared with
=================  ====================  ======================================
Release 1.0        ``678650ee8dee...``   run ``rel14``, equal
Revision 1.1       ``b05f493678c0...``   run ``rel14``, equal
Grade (1.2)        ``d246c79c8353...``   run ``rel14``, equal
Release 1.3        ``867a1e6923bb...``   run ``rel14``, equal
Release 1.5        ``d7163ca533a1...``   the main build of the same commit,
                                         equal
=================  ====================  ======================================

``runs/rel15_signoff.txt`` keeps the verdict lines, the release bars and
the full digests. The record check wrote the new level's 17 figures to
``runs/signoff.csv``. The other levels' figures did not change.

4. CI
=====

``.ci/run`` passed from a clean clone of commit ``b5bea8e`` with an empty
environment and home in 2,578 s, beside this release run on a machine
loaded to about 19 on 15 cores. Its grade lane took 2,577 s, 1,551 s of it
revision 1.3's function checks with coverage and mutants, against 1,108 s
for the function lane and 839 s for the layout lane. Commit ``690bbfd``
then moved revision 1.3's placement steps and revision 1.1's early
sign-off to the layout lane and gave the function checks six threads.
On commit ``e2777d1`` ``.ci/run`` passed from a clean clone with an empty
environment and home in 1,442 s, alone on the machine: the function lane
808 s, the layout lane 813 s and the grade lane about 1,440 s, of which
revision 1.3's function checks took 1,010 s on six threads. CI stays above
its 20-minute aim by about 4 minutes, set by the mutant draw of the newest
RTL.
