.. ---------------------------------------------------------------------------
.. rest1.rst    Revision 1.3's checks on leaving shift mode
.. ---------------------------------------------------------------------------

=====================================================================
Run rest1: revision 1.3's checks on leaving shift mode
=====================================================================

1. Cause
========

Interface specification, section 7.3, has both resets asserted before
``test_mode`` falls after shift mode, and sets no number of ``scan_clk``
edges between the two. Each reset synchronizer passes its pin on two
rising edges of its domain's clock, which is ``scan_clk`` in test mode.
Release 1.5 (commit ``b5bea8e``) made the RTL's checks rest while
``test_mode`` or the synchronized reset of their domain was high, so with
fewer than two rising ``scan_clk`` edges between the resets and
``test_mode`` falling, the checks ran for up to two functional edges on
the state that the shift left. The test ``shift_after_traffic`` gave one
such edge and passed on the state that its shift left.

2. Change
=========

Commit ``1c251ec`` changes ``eco/rev13/rtl.patch`` and
``eco/rev13/tb.patch``.

* The top forms ``core_check_rest`` (``test_mode`` or ``rst_core_n``
  low) and ``fab_check_rest`` (``test_mode`` or ``rst_fab_n`` low). The
  phase detector, packer, its slices, reader and statistics take the core
  one, the gearbox and the slave the fab one, for their checks alone. A
  check rests while its signal or its domain's synchronized reset is high,
  or either is unknown.
* The test ``shift_exit_edges``, in the run with ``xcheck``, leaves shift
  mode 24 times from traffic with ``fab_ready`` high: 0, 1 and 2 rising
  ``scan_clk`` edges between the resets and ``test_mode`` falling, with
  ``scan_clk`` low or high as it falls, and shifts of 200, 7, 20 and 12
  cycles, six exits each. ``shift_after_traffic`` takes the same exit
  sequence with one edge and holds the AHB-Lite bus in its own reset
  through the resets.

3. Test before and after
========================

The sign-off bench was run with ``--only design,bench`` on copies of the
revision 1.3 sources with the run of ``xcheck`` alone, once with the RTL
patch before the change and the new testbench, once with both changed.
The test alone was then run from the same builds on the seeds given, and
in the simulator of ``tools/`` on the same two copies.

======================================  ====================================  ==================
Run                                     Before the change                     After the change
======================================  ====================================  ==================
sign-off bench, run ``xcheck``          stops at the 7th exit (7-cycle        passes
                                        shift, no edge) on the packer         (``BENCH PASS``)
                                        slice's check that no row is left
                                        unwritten at a read
sign-off bench's simulator, test        fails on each, at the 7th to 10th     passes on each
alone, seeds 1 to 8                     exit, same check
simulator of ``tools/``, test alone,    3 to 4 failing edges on each, same    passes on each
seeds 1 to 4                            check
======================================  ====================================  ==================

A build of the earlier RTL with a testbench whose exit kind is set from
the command line gave, on seeds 1 to 4 with ``fab_ready`` high and 24
exits of one kind: no edge or one edge with shifts of 6, 7, 12 or 20
cycles, the slice's check fails in the first exit on every seed; two edges
never fail; no edge or one edge with 200-cycle shifts pass all 24 exits.

4. Synthesis
============

The copy's synthesized netlist after the change has SHA-256
``285f16b3cbd194c0b7b10f7798ef7a7637a28d23e70bf4daa03d2b9db16dec0c``, that
of release 1.5 in run ``rel15``, byte for byte, with 51,253 cells and
13,944 flops. The floorplan's content stamp, which hashes the netlist,
did not change, so no stage of the layout ran again, and the layout,
views and GDS of release 1.5 stand.

5. Sign-off
===========

``make signoff-frm_dense_rev13`` ran in the main build on commit
``1c251ec`` (41 min). It rebuilt the copy's sources, found every stage of
the layout current, and ended SIGNOFF OPEN on the mutant item alone, 28
passed: bench 16 of 16 runs, coverage, gate-level simulation 24 of 24,
and the frozen ports, pins, pin order and outline, equivalence, timing,
clocks, crossings, DRC and LVS of the layout of release 1.5. The draw
caught 25 of 30 with the survivors 3, 9, 12, 23 and 26, the five known
mutations, and the control draw 18 of 20. Every own check of the level
passed, 18 steps with their bad cases, with the figures of run ``rel15``:
``clk_core`` skew 67.8 ps and ``clk_fab`` skew 18.2 ps at SS, the widest
crossing pair 52.1 ps, hold buffers 397.65 um2 (3.90%), 2,842 SLVT cells
of 65,342 (4.3%). The survivor proofs passed on the copy (5 of 5
properties, 36 min). ``signoff run signoff/frm_dense_rev13.toml
--release`` then ended SIGNOFF FAIL on the mutant item alone, 29 passed,
with the record 19 of 19, as in run ``rel15``. An excerpt is in
``runs/rest1_signoff.txt``.

6. Not shown
============

* The four checks of the phase relation (``core_phase_matches_fab`` and
  the ``core_phase`` checks of the reader and the statistics) failed in
  no run here before the change. In this testbench the functional clocks
  stop after a falling ``clk_fab`` edge and start with ``clk_fab`` rising,
  so the first falling ``clk_core`` edge finds ``clk_fab`` high, and at
  the falling edge that both trees make when ``test_mode`` falls with
  ``scan_clk`` high the sampled ``clk_fab`` is still high. The change
  covers them as it covers every check.
* The simulator of ``tools/`` evaluates a check's ``disable iff`` after the
  edge's updates, so the edge at which a synchronized reset rises is at
  rest in it and an exit with one rising edge leaves no live edge. The
  sign-off bench's simulator evaluates the check at that edge, so it sees
  the failures of exits with one edge.
