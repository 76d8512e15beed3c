.. ---------------------------------------------------------------------------
.. rel11.rst    Release run of Sagamore-FRM 1.1
.. ---------------------------------------------------------------------------

======================================
Run rel11: release 1.1, not signed off
======================================

1. Release run
==============

The release commit ``3de7edb`` was cloned into an empty folder with an
empty build folder and an empty home folder, and the following ran there in
turn, each with its own output folder: ``make signoff`` (the 1.0 layout to
GDS, its sign-off with ``--record`` and every own check with its bad case,
then the ECO layout of revision 1.1, its sign-off with ``--record`` and its
own checks, and the views of both), ``make views``, ``make model`` and
``signoff run signoff/frm_eco1.toml --release``. The layout steps ran at
four threads and sign-off at eight.

The clone's folder had no copy of the locked limits beside it, so the
sign-off of 1.0 read ``lock`` as not applicable. A copy was put in place
before the sign-off of revision 1.1, whose ``lock`` check passed. Run
alone afterwards in the clone, ``lock`` passed for 1.0 as well (2 of 2
items), and so did ``signoff lock``.

2. Release 1.0
==============

``make final`` rebuilt the 1.0 database from the clean checkout. Its DEF
and netlist are byte for byte those of the build before the ECO work, and
its GDS gives the same digest with the write dates zeroed
(``make gds-digest``): ``678650ee8dee...``. The file digests differ
(``7a87c507ec5e...`` before, ``e81274176816...`` now), because the GDS
writer stamps every structure with the time of writing.

Its sign-off ended SIGNOFF OPEN with 26 checks passed and mutants open, and
wrote the same figures to the record as run ``rel1``: setup +22.1 ps and
hold +9.6 ps, 97.52 mW, 64,450 placed cells. Every own check passed with
its bad case.

3. Revision 1.1
===============

The ECO stage rebuilt the change set, the patch and the timing ECO of run
``flag1`` with the same result: 39 cells from the patch, 5 gates removed,
3 hold buffers and one threshold swap from the timing ECO, no start cell
moved. Sign-off ended SIGNOFF OPEN, with mutants its only open item. The
lines that matter are these.

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  frozen       7 of 7 items passed     (5 changes allowed in placement, 5 in clock_tree)
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed     (25 of 30 caught, bar 26; control 18 of 20)
   PASS  goals        7 of 7 items passed     (cells_moved 0, cells_added 42 of 49)
   SIGNOFF OPEN frm_eco1 (not signed off): 28 passed; open: mutants
   setup_slack_ns=0.023039 hold_slack_ns=0.009598 power_mw=97.537 cell_area_um2=10029

``runs/rel11_signoff.txt`` keeps the verdict lines of every check of both
sign-off runs and of the release bars. Sign-off gave the slack below, in
ps, beside that of release 1.0.

=========  ========  ========  ========  ========  ========  ========
Slack      func SS   func TT   func FF   shift SS  shift TT  shift FF
=========  ========  ========  ========  ========  ========  ========
Setup 1.0  +22.1     +34.8     +41.1     +836.1    +893.9    +925.5
Setup 1.1  +23.0     +34.8     +41.1     +836.1    +893.9    +925.5
Hold 1.0   +30.6     +19.9     +9.6      +15.5     +19.9     +9.6
Hold 1.1   +30.5     +19.9     +9.6      +15.2     +19.1     +9.6
=========  ========  ========  ========  ========  ========  ========

Every own check on the ECO's layout passed: the four-state reset
simulation of the patched RTL and testbench, the scan shift simulation of
all 16 chains (chains 5 to 8 with 887 flops, chain 14 with 846), the clock
check, the hold report, the cell targets and the floorplan check. The clock
check gave the figures below, in ps.

==========================  =====  =====  =====
Figure                      SS     TT     FF
==========================  =====  =====  =====
Insertion clk_core          266.8  204.9  171.7
Insertion clk_fab           247.0  188.4  156.8
Skew clk_core               50.2   37.7   31.8
Skew clk_fab                23.5   18.7   16.1
Crossing arrivals apart     1.6    0.7    1.6
==========================  =====  =====  =====

The hold buffers take 344.15 um2, 3.43% of the cell area: crossing 0,
macro 68.06, scan 110.27 and other 165.82 um2. No crossing path needed one,
and the worst hold slack at FF of the paths that start or end at a transfer
register was +31.5 ps in functional and +11.2 ps in shift mode. The hold
report's own slack at SS, TT and FF was +31.6, +20.1 and +10.1 ps in
functional and +17.2, +20.1 and +10.1 ps in shift mode.

4. Views and models
===================

``make views`` wrote the views of both releases, into ``build/frm/views``
and ``build/frm_eco1/views``, and each view session passed. ``make model``
ran the protocol models to completion with every cover reached: the
sequence model in 5,913 states, and the buffer model with ready high, half
and alternating in 566,571, 1,514,510 and 2,421,927 states (33, 78 and
85 s).

``signoff run signoff/frm_eco1.toml --release`` then ended SIGNOFF FAIL
on mutants alone, since the release bars allow no open item. The other 29
checks passed, ``record`` among them with all 19 figures within 2% of the
rows that the sign-off of revision 1.1 had just written.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL frm_eco1 (not signed off): 29 passed; failed: mutants

5. Open
=======

Mutants stay open in both releases, at 25 of 30 against a bar of 26, with
the same five survivors and causes (``signoff/pending``, design review,
sections 3 and 5). Of the 15 edits of the logic that revision 1.1 adds, 14
are caught by the testbench. The phased copy loaded in every ``clk_core``
cycle is not, because it changes no value that a read returns, and it
stands as a listed miss.
