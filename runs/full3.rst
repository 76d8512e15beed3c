.. ---------------------------------------------------------------------------
.. full3.rst    First sign-off run with only mutants open
.. ---------------------------------------------------------------------------

===================================
Run full3: sign-off open on mutants
===================================

The layout of commit ``410c150`` (die 290.520 x 145.260 um, a buffer on
every scan input) was built with ``make final`` on 4 threads and signed off
as a whole with ``--record``. Every check passed except mutants, which
stands in the pending list, so the verdict was SIGNOFF OPEN and the figures
went to ``runs/signoff.csv``.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   SIGNOFF OPEN frm (not signed off): 27 passed; open: mutants
   setup_slack_ns=0.018647 hold_slack_ns=0.001789 power_mw=98.03 ir_drop_pct=1.14

The new output check on ``fab_empty`` caught mutant 30, and the read in the
first cycle after a fab reset caught mutant 100. The six survivors left are
listed with their reasons in ``signoff/pending``. All twelve own checks
passed on the same layout: insertion at most 282.9 ps (clk_core, SS), skew
at most 59.6 ps, crossing arrivals within 1.9 ps, hold buffers 360.4 um2
(3.59%), hold slack at least 1.8 ps (shift, SS).

Global routing of this layout still ended with 132 tracks of overflow
against the derated capacity. Run ``grt1`` gives the cause and the fix.
