.. ---------------------------------------------------------------------------
.. rev13a.rst    Revision 1.3 laid out on the derivative's floorplan
.. ---------------------------------------------------------------------------

=====================================================================
Run rev13a: revision 1.3 from RTL on the derivative's floorplan
=====================================================================

1. Cause
========

Release 1.4 failed the requirements in three places, each shown by a new
test of the project's testbench that fails on revision 1.2:

=============================  ============================================  ==================================================
Test                           Revision 1.2                                  Revision 1.3
=============================  ============================================  ==================================================
``overflow_next_start``        B lost, ``OVERFLOW_DROPS`` 2, C from          A removed, B whole from segment 0, C from
                               segment 0: ``BENCH FAIL ... 8 errors``        segment 8, ``OVERFLOW_DROPS`` 1: ``BENCH PASS``
``overflow_next_start_full``   ``OVERFLOW_DROPS`` 3 against 2, B lost        B whole from segment 0, ``BENCH PASS``
``overflow_next_cycle_full``   ``BENCH PASS`` (B's SOP one cycle later)      ``BENCH PASS``
``access_both_resets_wait``    read ends with OKAY while both resets hold:   ERROR at the third edge after the fab release
                               44 errors
``access_both_resets_held``    ID read, CONTROL write and counter read end   each waits and ends with ERROR
                               with OKAY: 72 errors
``shift_after_traffic``        ``skid_never_overflows`` and                  no assertion fails in 200 ``scan_clk`` cycles
                               ``word_has_credit`` fail in shift mode
=============================  ============================================  ==================================================

The packer dropped the new packet of a group whose open packet overflowed
at its end. An overflow at an end now takes a runt end's fit and placement.
The AHB-Lite slave cleared its pending flag while both resets held and
forced the ready state. No reset clears the flag now, and both resets take
the fab reset's branch. Every assertion in the RTL now rests while
``test_mode`` is high. The patches are in ``eco/rev13`` (commit
``d6713b7``), applied after those of revisions 1.1 and 1.2, and the level
``frm_dense_rev13`` lays the copy out afresh with the derivative's flow,
floorplan and settings (commit ``eff8207``).

2. Layout, judged at global route
=================================

The copy synthesized to 51,234 cells and 13,944 flops (the derivative's
copy of revision 1.1 to 51,353). The flow ran on eight threads to GDS in
about 12 minutes, first with the revision 1.2 patches alone and then with
all three.

================================  ===============  ===============  ===============
Figure                            dense5           1.2 patches      rev13a
================================  ===============  ===============  ===============
setup, func SS, before the ECO    +14.3 ps         +16.6 ps         +9.6 ps
hold, FF, before the ECO          +7.1 ps          -9.2 ps          +4.6 ps
setup, func SS, after the ECO     +14.3 ps         +16.6 ps         +9.6 ps
hold, FF, after the ECO           +10.1 ps         +9.9 ps          +10.1 ps
global-route overflow, final      0 tracks         log not kept     14 tracks
router violations                 0                0                0
================================  ===============  ===============  ===============

The worst setup path at SS is the half-cycle scan path from ``scan_in[9]``
into the phase sampler, as on the derivative. The packer's write offset is
not among the worst paths: the change only moves two mux selects onto
positions that were summed ahead of the decision. The worst register path
at SS after routing has +27.5 ps, in the CRC.

Global routing ended with 14 tracks over on 14 gcell edges of M2 and M4,
in the corridor above the descriptor SRAM at x 41.6 to 53.0 um, y 127.7 to
130.5 um. The router reported every one as over the derated capacity with
free tracks left (GRT-9010), and detailed routing ended with 0 violations.
The flow runs global and detailed routing in one stage, so detailed routing
started with that overflow, against the project's rule of no overflow
before detailed routing. No change was made for it. The derivative itself
ended at 0 on the same floorplan.

3. Trial sign-off
=================

``signoff run signoff/frm_dense_rev13.toml`` ran without ``--record`` in
28 min on eight threads.

.. code-block:: text

   PASS  frozen       4 of 4 items passed     ports, pins, pin order, outline: 0 changes
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed     lines 99.4%, branches 99.3%
   FAIL  mutants      1 of 2 items passed     25 of 30 caught (at least 26)
   ERROR record       0 of 1 items passed     runs/signoff.csv has no row for frm_dense_rev13
   SIGNOFF FAIL frm_dense_rev13 (not signed off): 28 passed; failed: mutants, record

The record item needs a run with ``--record``, which ``make signoff``
makes. The draw's survivors are numbered 3, 9, 12, 23 and 26. They are the
five mutations that survive every other draw (23 is the slice open flag
and 26 the slice tag numbered 24 and 27 there), so the row of the command
in ``signoff/pending`` carries over. The survivor property checks passed
on the revision 1.3 copy: ``make frm_dense_rev13-slice-proof`` in 20 min
and ``make frm_dense_rev13-mutant-proof`` in 9 min.

Worst slack in ps at every mode and corner, beside the derivative's:

==========  ==========  ==========  ==========  ==========
Mode,       Setup       Setup,      Hold        Hold,
corner                  dense5                  dense5
==========  ==========  ==========  ==========  ==========
func SS     +8.6        +14.0       +28.4       +22.5
func TT     +25.0       +27.5       +18.1       +19.2
func FF     +34.8       +35.5       +8.9        +9.1
shift SS    +892.1      +833.7      +12.6       +14.9
shift TT    +928.9      +892.6      +17.3       +19.2
shift FF    +948.2      +925.2      +8.9        +9.1
==========  ==========  ==========  ==========  ==========

The derivative's own checks, 18 steps with their bad cases, passed on the
layout in 9 min: crossing arrivals 28.2 ps apart at SS (the widest pair of
registers that exchange data), insertion 257.7 and 239.1 ps, skew 37.3 and
13.2 ps, hold buffers 361.99 um2 (3.54%), SLVT 5.5%, start 60.1%, chains
848 to 892 flops with the sampler at the head of chain 9, 72 spare
clusters with flops on ``clk_core`` 55 and ``clk_fab`` 17, and the placed
and routed netlists proved equal to the revision 1.3 RTL. Power was
96.9 mW (E) and static IR drop 0.69% (E).

4. Not covered
==============

* ``shift_after_traffic`` fails on revision 1.2 through the gearbox's
  checks alone. With the change undone in any other module the test still
  passes, so the change in the packer, slices, reader, phase detector,
  statistics and slave has no failing test.
* The Python reference model has no buffer model, so the overflow rule is
  checked by the testbench and the Murphi buffer model alone. A sweep of
  864 overflow cases (1 to 3 free words, A's SOP in each lane, 9 lengths of
  A and 4 of B) passed on revision 1.3 and failed 291 on revision 1.2; it
  was run once and is not part of the testbench.
* The slave's pending flag has no reset. At power-up the AHB-Lite bus in
  its own reset, with ``ahb_hready`` high and no transfer, clears it
  (interface specification, section 7.3); the testbench's bus model does
  this, and a bus that does not would leave the slave's outputs unknown.
