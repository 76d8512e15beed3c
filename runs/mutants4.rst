.. ---------------------------------------------------------------------------
.. mutants4.rst    Survivors of the mutant draw, fourth attempt
.. ---------------------------------------------------------------------------

=====================================================
Run mutants4: every survivor proved to change nothing
=====================================================

Both releases miss the mutant bar by one: the sign-off draw catches 25 of
30 mutants against a bar of 26, with survivors 3, 9, 12, 24 and 27 in the
draws of release 1.0 and of revision 1.1. Run ``mutants4`` ran the mutant
check alone on both configurations before and after the ``patience``
setting, read each survivor's proofs, and extended the project's own
property checks until each survivor had a verdict. The RTL, the layouts
and the sign-off draw did not change.

1. The sign-off command's verdicts
==================================

The mutant check ran alone (``--only mutants``, seven cores each, side by
side) on commit ``8e481f9`` for ``signoff/frm.toml`` and
``signoff/frm_eco1.toml``, each with its own output folder, in 246 and
268 s. For each survivor the
command runs two analyses: a proof that no output changes, and the
analysis that sets aside a mutant that changes only a RAM's idle pins or
unused reads. The table gives what each one ended with. Times are those
that the engine printed. The limits are 20 s of CPU for the proof, 19 s
for the analysis, and a bound of 8 frames for the proof.

.. list-table::
   :header-rows: 1
   :widths: 8 34 34 24

   * - Mutant
     - Proof
     - Set-aside analysis
     - Verdict
   * - 3
     - stopped at the 8-frame bound, no output changed in 6 frames (0.4 s)
     - stopped at the CPU limit
     - survived, undecided
   * - 9
     - output changed in frame 0 (0.03 s)
     - changed in frame 13 (0.5 s)
     - survived, decided
   * - 12
     - output changed at once (no registers left, 0.00 s)
     - stopped at the CPU limit
     - survived, undecided
   * - 24
     - stopped at the 8-frame bound (0.3 s)
     - 1.0: stopped at the CPU limit; 1.1: changed in frame 10 (12 s)
     - survived, undecided
   * - 27
     - stopped at the 8-frame bound (0.3 s)
     - stopped at the CPU limit
     - survived, undecided

For mutant 9 the proof's first output is the enable pin of the kit's
clock-gate cell, which the command cuts out of the model as an instance,
so the mutant changes it by definition. The command's help names this very
case, a power-saving enable whose extra loads nothing uses, among those its
proof replaces. Mutant 12 changes the write data pin of the descriptor SRAM,
which the proof also compares once the macro is cut out.

2. Patience
===========

``patience = 30`` was set in both configurations. The undecided analyses
above all stopped at their limit of about 20 s while the engine was still
working, and the project's proofs of the same survivors need from one to
23 minutes (section 3), so 30 gives each about ten minutes. The mutant
check then ran again on both configurations (``--only mutants``, 214 s at
eight cores and 359 s at four). The proofs ran with the same command lines as before:
``prlimit --cpu=20`` and ``-A 8`` for the proof and ``--cpu=19`` for the
set-aside analysis. Every verdict of the table above came out the same,
and so did the draw, 25 of 30 and 18 of 20 in both configurations. A run
from a copy of each configuration with the setting at the top gave the
same. The setting stays in both files with a comment that says so.

3. The project's own checks
===========================

The slice property check (``make slice-proof``) proved mutant 24 before
this run and reached no verdict on 3 and 27. Run without lemmas for 60
minutes, the engine was still at frame 13 on the edit of 3, and on the
edit of 27 it stayed at frame 6 for 16 minutes before it was stopped. It now takes
lemmas, assertions that it proves along with the comparison and never
assumes. The packer lemmas state that at most 3 packets wait for their rows
(a bounded search reached 2 at cycle 9 and found no 3 in 22 cycles), that
the open tag follows the waiting ones, that every segment not yet written
carries a tag between the oldest waiting one and the open one, and that an
open segment carries the open packet's tag. Each tag edit adds its own:

* 3 (``end_tag``): a wrong tag on segment 15 is one above the right one,
  which segment 14 still holds and marks until both are written together.
* 27 (``odd_tag``): a waiting packet whose segment 11 is not yet written is
  marked busy by another segment too, and a closed segment 11 without
  segment 10 of its own packet is the first of an 8-segment packet that
  ended in the same group, whose segment 12 waits for the same write.

A new property check (``make mutant-proof``) compares a module with an
edited copy at every output in every cycle. Mutant 9 is checked on
``frm_stats`` with the kit's clock gate modelled as a latch and an AND,
with every clock edge in the model. Mutant 12 is checked on ``frm_packer``
with the descriptor SRAM's own model holding its contents and the buffer
SRAMs compared at their pins. Before its search the engine merges the registers that
induction proves equal in the two copies. Without that step neither proof
reached a verdict in 30 minutes, as the counters feed back into themselves.

.. list-table::
   :header-rows: 1
   :widths: 10 38 22 30

   * - Mutant
     - Check
     - Verdict
     - Bad case
   * - 3
     - ``slice-proof``, ``end_tag`` with lemmas
     - proved, 15 min 49 s
     - ``tag_both`` with the same lemmas: counterexample at step 10
   * - 9
     - ``mutant-proof``, ``gate_open``
     - proved, 18 s
     - ``gate_count`` (every edge counted) and ``gate_shut`` (gate shut):
       counterexamples at step 11
   * - 12
     - ``mutant-proof``, ``padding_bit``
     - proved, 10 min 40 s
     - ``descriptor_bit`` (bit 5): counterexample at step 14
   * - 24
     - ``slice-proof``, ``open_flag``
     - proved, 48 s
     - ``tag_both``: counterexample at step 8
   * - 27
     - ``slice-proof``, ``odd_tag`` with lemmas
     - proved, 22 min 37 s
     - as for 3

No survivor was shown to change an output, so no testbench run was added.

4. Outcome
==========

Every survivor is proved by the project's own checks to change no output,
while the command's proofs of 3, 12, 24 and 27 stay undecided at their
limits, which ``patience`` does not lengthen, and its proof of 9 compares
the clock-gate cell's enable pin. The pending rows of both releases now
begin with ``tool:`` and say this, and the README says the same. The draw
stays at 25 of 30, so both releases stay SIGNOFF OPEN.

5. Continuous integration
=========================

CI runs the mutant check of both configurations, now with ``patience``
set. ``.ci/run`` passed all 18 steps from a clean clone of commit
``8c1eb8b`` with an empty environment and home folder in 1,120 s (18 min
40 s), while the release run of the same commit used most of the other
cores. It took 15 min 17 s on an otherwise idle machine before this run.

6. Not run or not checked
=========================

The command's own proofs were not repeated outside the command. The own
checks start from zero, as the command's proofs do, with the environment of
the slice check (reads on alternate edges once the phase has settled, the
same read enable for all eight slices). CI does not run the new proofs,
which take up to 23 minutes, so ``make signoff`` runs them.
