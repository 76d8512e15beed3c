.. ---------------------------------------------------------------------------
.. eco1.rst    First runs of the post-route ECO stage
.. ---------------------------------------------------------------------------

==============================================
Run eco1: post-route ECO, routed and broken
==============================================

The ECO stage of commit ``c0e27e4`` was run on the filled layout of run
``full6`` and on a copy of it broken by ``tests/cases/eco_bad/break.tcl``.
Both runs used four threads.

On the layout of ``full6`` the stage found no endpoint under its 5 ps
margins and no slew or load within 5% of its limit, so it copied the layout
unchanged and the final stage did not run again. Its own extraction gave
the slack below, in ps, beside the figures of sign-off run ``full6``.

==========  ==========  ==========  ==========  ==========
Scene       Setup ECO   Setup       Hold ECO    Hold
                        sign-off                sign-off
==========  ==========  ==========  ==========  ==========
func SS     +22.9       +22.7       +24.3       +20.4
func TT     +39.1       +40.3       +16.3       +15.8
func FF     +45.8       +47.0       +9.2        +8.8
shift SS    +854.3      +860.5      +19.8       +19.5
shift TT    +908.3      +912.4      +16.3       +15.8
shift FF    +938.5      +941.1      +7.4        +7.4
==========  ==========  ==========  ==========  ==========

The broken copy takes SLVT on every cell of the eight tightest hold paths
of each group at FF and RVT on every cell of the two worst setup paths of
each group at SS. ``make eco-bad`` ran the ECO on it. The ECO resized 10
cells (9 threshold swaps, one OR3x2 to OR3x1), added 18 HB1xp67 hold
buffers, all of class scan (1.05 um2), routed 40 nets again with no router
or antenna violation, and passed. The sign-off command, run with
``--only slack,electrical`` on DEFs of the copy before and after the ECO,
agreed with the ECO's own figures.

.. code-block:: text

   before  FAIL  slack  31 of 36 items passed
           setup_slack_ns=-0.095622 hold_slack_ns=-0.005639
   after   PASS  electrical  13 of 13 items passed
           PASS  slack       36 of 36 items passed
           setup_slack_ns=0.006437 hold_slack_ns=0.007057

==============  ============  ============  ============  ============
Worst slack     ECO before    Sign-off      ECO after     Sign-off
                              before                      after
==============  ============  ============  ============  ============
Setup func SS   -97.4 ps      -95.6 ps      +5.8 ps       +6.4 ps
Hold func FF    -5.0 ps       -5.6 ps       +7.4 ps       +7.1 ps
==============  ============  ============  ============  ============

In the first trial the router's hold repair kept slack in hand at ends that
already met the margin and added 1,336 buffers for 18 failing ends. It now
pads only the ends under the margin (``tools/eco.mk``). With the setup
margin set to -200 ps, so that setup repair did nothing, the ECO stopped
with an error on setup -97.4 ps in ``func_SS`` and wrote no ``5_route.odb``.

The stage took the time and memory below (``/usr/bin/time``).

==================  ==========  ===========
Case                Wall time   Peak memory
==================  ==========  ===========
Nothing to do       21 s        3.4 GB
Broken copy         48 s        5.2 GB
==================  ==========  ===========

Not run: the final stage, the GDS and the rest of sign-off on the repaired
copy, and the ECO script under openroad itself.
