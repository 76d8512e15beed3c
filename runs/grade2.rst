.. ---------------------------------------------------------------------------
.. grade2.rst    Sign-off of the 1,100 MHz grade after its two fixes
.. ---------------------------------------------------------------------------

======================================================
Run grade2: the 1,100 MHz grade open on mutants alone
======================================================

1. Fixes
========

Run ``grade1`` failed on the testbench's edge count at 0.909 ns and on the
clk_fab chain heads' scan inputs, which had lost their bound. Two changes
followed on commit ``ec51bed``, and the grade's own checks on commit
``75cea97``. This run is of commit ``8e7bc02``.

* The grade's design file gives the testbench a period of 0.908 ns and
  clk_fab 1.816 ns, the nearest periods under the targets whose halves are
  whole picoseconds, within the sign-off command's 1% of the period. The
  timing targets stay 0.909 and 1.818 ns. The grade's own phase runs keep
  0.909 ns, in a testbench with a finer time precision.
* The setup check is removed only from the scan inputs into the phase
  sampler, the one falling-edge register, found by query. The other chain
  heads keep the lane budget.

The sampler's scan input is the path that the exception removes. Timed on
the routed layout with the grade's functional constraints less that one
``set_false_path`` line (``make worst-endpoints`` at ``VERIFY_STAGE=6_final``
with a copy of the constraints as ``FLOW_SDC``), it is the only endpoint
below zero.

.. code-block:: text

   u_phase          -34.9  port         u_phase.toggle_sample$_DFF_N_/SI, from scan_in[9]
   u_stats           35.7  u_stats      u_stats.channel_set[1].bytes[47]$_SDFF_PP0_/D, from u_stats.event_hit[1]$_SDFF_PP0_/QN

Synthesis gave the cell count and area of run ``gp1`` again, and
placement the same slack. The flow's stages took 2 minutes 39 s by their
logs on eight threads, beside the survivor proofs. Global routing ended with 4 tracks of overflow on 4 gcell edges,
and detailed routing and the post-route ECO left no router violation.

2. Sign-off
===========

The sign-off ran whole with ``--record`` (``make signoff-frm_1100``, 29
minutes beside the proofs) and ended SIGNOFF FAIL with mutants as the only
failed check, 25 of 30 caught against a bar of 26 with the five survivors
of revision 1.1 (3, 9, 12, 24 and 27). The survivor proofs passed on the
grade's copy of the sources (``make frm_1100-slice-proof`` in 25 minutes,
``make frm_1100-mutant-proof`` in 13). The item's row in
``signoff/pending`` was written after this run, from its survivors and
those proofs; with it the verdict is SIGNOFF OPEN.
``runs/grade2_signoff.txt`` keeps every verdict line.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  frozen       4 of 4 items passed
   PASS  constrained  19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   setup_slack_ns=0.043897 hold_slack_ns=0.009083 power_mw=108.42 cell_area_um2=10173 synth_cells=51438

Sign-off gave the slack below, in ps, beside that of revision 1.1 in run
``rel11``.

============  ========  ========  ========  ========  ========  ========
Slack         func SS   func TT   func FF   shift SS  shift TT  shift FF
============  ========  ========  ========  ========  ========  ========
Setup 1.1     +23.0     +34.8     +41.1     +836.1    +893.9    +925.5
Setup grade   +43.9     +223.5    +289.4    +836.2    +886.2    +914.0
Hold 1.1      +30.5     +19.9     +9.6      +15.2     +19.1     +9.6
Hold grade    +25.7     +19.1     +9.1      +13.8     +19.1     +9.1
============  ========  ========  ========  ========  ========  ========

The worst setup path of revision 1.1 at every corner was the sampler's
scan input. Without it, the grade's worst path at SS runs between the
statistics counters and at TT and FF from fab_ready into the gearbox.

3. Own checks
=============

Every own check passed on the grade's final layout, each new one beside its
bad case. The figures are these.

==============================  ==========================================
Check                           Result
==============================  ==========================================
Clock trees, SS                 clk_core 263.9 ps insertion, 49.5 ps skew;
                                clk_fab 246.2 ps, 12.1 ps; crossing
                                arrivals 8.7 ps apart
Hold buffers                    368.61 um2, 3.62% of the cell area:
                                crossing 0, macro 52.05, scan 128.00,
                                other 188.56 um2
Multicycle hold                 1,295 registers at SS, TT and FF, the
                                netlist's 1,295 crossing flops
SLVT cells                      3,180 of 64,937, 4.9%
Starting utilization            50.3%
Scan chains                     16, longest 887 flops, sampler heading
                                chain 9; flush lengths equal to the flop
                                counts, one less on chain 9
Pins and outline                equal to release 1.1's abstract, 8 of 8
Phase runs                      10 core resets, 5 released in each half of
                                the clk_fab period, and a fab reset alone
Reset simulation, equivalence   pass
==============================  ==========================================

4. Outcome
==========

The grade is open on the mutant item alone, with the same survivors as
revision 1.1, each proved by the project's own checks on the grade's
sources. The release run repeats these steps from a clean checkout.

The picture ``runs/frm_1100_route.png`` is that of ``make
frm_1100-route-image`` on this run's layout, reduced to 64 colours with
``magick frm_route.png -colors 64 PNG8:frm_1100_route.png``.
