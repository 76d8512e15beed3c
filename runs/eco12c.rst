.. ---------------------------------------------------------------------------
.. eco12c.rst    Whole sign-off of revision 1.2 on the derivative
.. ---------------------------------------------------------------------------

=======================================================================
Run eco12c: the whole sign-off of revision 1.2 with the record
=======================================================================

1. Run
======

``make signoff-frm_dense_eco1`` ran on the layout of run ``eco12a``, which
``make`` found up to date: the sign-off command with ``--record`` (31
min), then the derivative's own checks on the changed layout (8 min). The
sign-off configuration was that of commit ``c2aa109``; the goal on the
nets routed again (commit ``b2888e8``) was added while the run was going,
so this run did not judge it. Its figure, 72, equals the goal's bound. The
reset simulation and the proof of the final netlist were found up to date
and were not run again; the release run makes them afresh.

2. Results
==========

The level ends SIGNOFF OPEN with the mutant item alone, a row of the
sign-off command in ``signoff/pending``: 25 of 30 caught (bar 26), with the
survivors of revision 1.1, and the control draw 18 of 20. Every other
check passed, 28 in all. The record check wrote the level's 17 figures to
``runs/signoff.csv`` for the first time.

.. code-block:: text

   PASS  frozen       5 of 5 items passed     base layers, ports, pins,
                                              pin order, outline: 0 changes
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        8 of 8 items passed     cells added, removed,
                                              resized, moved: 0 each
   OPEN  mutants      1 of 2 items passed
   SIGNOFF OPEN frm_dense_eco1 (not signed off): 28 passed; open: mutants

Worst slack at every mode and corner, in ps, beside the derivative's in
run ``dense5``:

==========  ==========  ==========  ==========  ==========
Mode,       Setup       Setup,      Hold        Hold,
corner                  dense5                  dense5
==========  ==========  ==========  ==========  ==========
func SS     +13.8       +14.0       +22.3       +22.5
func TT     +27.1       +27.5       +19.2       +19.2
func FF     +36.0       +35.5       +9.1        +9.1
shift SS    +833.7      +833.7      +13.0       +14.9
shift TT    +892.6      +892.6      +17.9       +19.2
shift FF    +925.2      +925.2      +9.1        +9.1
==========  ==========  ==========  ==========  ==========

The own checks, 16 steps with their bad cases, all passed: scan
simulation, chain order and flush (16 chains, 847 to 893 flops, the spare
flop of the change at position 94 of chain 15), clock trees, hold by class
(379.27 um2, 3.72%, as the derivative's, since no cell was added), cell
targets (SLVT 4.8%), floorplan and pins, phase copies, the views with the
corner check (2,574 delay tables), the spare check with the 34 used
spares marked and its bad case, and the proof of the final netlist
against the revision 1.2 RTL. The tree figures equal the derivative's
within 0.1 ps: insertion at SS 252.4 ps on ``clk_core`` and 242.8 ps on
``clk_fab``, skew 31.2 and 13.9 ps, crossing arrivals 6.7 ps apart.

Power is 96.3 mW and static IR drop 0.74%, both estimates as for the
derivative. ``runs/eco12c_signoff.txt`` keeps the verdict lines, the goal
and frozen items and the own checks' results. ``runs/frm_dense_eco1.png``
is the changed layout with the spares that the change took marked in red,
at the south-east corner beside the slave (``make
frm_dense_eco1-image``).

3. Outcome
==========

Revision 1.2 meets every bar of its level but the mutant item, which
stands open for the same reason as at every other level. Its release run
is ``rel14``.
