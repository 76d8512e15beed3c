.. ---------------------------------------------------------------------------
.. dense4.rst    Sign-off of the dense derivative
.. ---------------------------------------------------------------------------

=======================================================================
Run dense4: the dense derivative open on two items of the sign-off
=======================================================================

1. Sign-off
===========

The layout of run ``dense3`` was signed off whole with ``--record``
(``signoff run signoff/frm_dense.toml -j 8 --record``) on commit
``ab4dcde``, in 27 minutes beside the derivative's survivor proofs. It
ended SIGNOFF OPEN with 27 checks passed and two open, both rows of the
sign-off command in ``signoff/pending``. The verdict lines are in
``runs/dense4_signoff.txt``.

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 269 s
         error registers: 15 of 14014 registers' next states are undecided: spare_0_4_flop,
         spare_0_7_flop, spare_0_8_flop, spare_1_0_flop, spare_1_1_flop and 10 more
   OPEN  mutants      1 of 2 items passed, 1627 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF OPEN frm_dense (not signed off): 27 passed; open: mutants, equiv

The mutant draw has the five survivors of revision 1.1 (3, 9, 12, 24 and
27), and the control draw passes at 18 of 20. The survivor proofs passed
on the derivative's copy of the sources (``make frm_dense-slice-proof`` in
22 minutes, ``make frm_dense-mutant-proof`` in 14).

The slack in ps at each corner and mode was the following.

=====  ========  ========  ========  ========  ========  ========
Slack  func SS   func TT   func FF   shift SS  shift TT  shift FF
=====  ========  ========  ========  ========  ========  ========
Setup  +16.8     +29.6     +35.5     +840.2    +897.5    +928.4
Hold   +30.8     +18.7     +8.9      +20.1     +18.7     +7.9
=====  ========  ========  ========  ========  ========  ========

The worst setup path at every functional corner is the scan input of the
phase sampler (``scan_in[9]`` to ``u_phase.toggle_sample``), a half-cycle
path that the constraints of release 1.1 keep on the lanes' budget. The
static IR drop was 1.24% on VDD and 1.10% on VSS (E), the power in the
workload run 96.5 mW at TT (E), DRC 0 and LVS 0 shorts and opens.

2. Equivalence against synthesis
================================

The first whole run on this layout, before the pending rows were written
(out of ``build/signoff/dense_full1``), gave the same verdicts, with the
same 15 undecided spare flops, and ``--only equiv`` repeated them in 52 s.
The check leaves 15 of the 72 spare flops undecided. Three runs of
``--only equiv`` on scratch copies of the routed DEF, outside the
repository, located the cause.

===================================================  ========================
Copy of the routed DEF                               Result
===================================================  ========================
as routed                                            15 undecided
the 15 flops' SE on the scan_en net of a decided     15 undecided
spare flop
the 15 flops' SI cut from the chain                  15 undecided
the 15 flops' QN cut from the next flop's SI         pass, 6 of 6
===================================================  ========================

Each spare flop's next state in functional mode is its tied D, and its
output reaches only the scan input of the next flop of its chain, which
``scan_en`` held at 0 masks. The command's notes on layout say that spare
cells need no entry, and its rtl check, which compares the same netlist
with the RTL, decides every spare flop and passes. The check cannot decide
the spare flops that the specification requires in the chains, so the
item stands in ``signoff/pending`` as an item of the sign-off command. The
project's equivalence checks stand in for it: the placed netlist (``make
frm_dense-equiv``, 16 s) and the routed netlist (``make
frm_dense-equiv-final``, 17 s), spares and hold buffers included, are
proved equal to the RTL with ``scan_en`` and ``test_mode`` at 0.

3. Own checks
=============

``make signoff-own-frm_dense`` ran every own check of the derivative on
this layout, and all passed, each with its bad case where it has one.

=====================================  ==============================================
Check                                  Result
=====================================  ==============================================
clock measure, SS                      ``clk_core`` 254.2 ps insertion, 45.2 ps skew;
                                       ``clk_fab`` 232.3 ps, 15.2 ps; crossing 5.8 ps
hold report                            341.48 um2, 3.36%: crossing 0.12, macro 29.96,
                                       scan 117.98, other 193.42 um2; 1,295 registers
                                       selected at SS, TT and FF
hold count from written constraints,   1,281 of 1,295 at SS, failed as required
bad case
cell targets                           SLVT 5.8%, start 60.1%, 16 chains, longest 893
floorplan                              20 of 20 items, 60.1% at a 60% target
utilization bad case                   both checks fail release 1.0's outline at 60%
spare check                            14 of 14 items: 72 clusters, 96.6 um2, 0.96%,
                                       69 of 69 allowed grid points, 72 flops on 15
                                       chains
spare bad case                         fails on exactly the five items it breaks
scan flush                             16 of 16 chains, 847 to 893 cycles, each equal
                                       to its flop count
scan order, scan simulation, reset     pass
simulation, phase enable copies
=====================================  ==============================================

The two crossing-class hold buffers were added by the post-route ECO for
shift mode at FF, where two crossing registers had 1.2 and 2.9 ps of hold
slack. The multicycle hold takes the crossings in functional mode.
