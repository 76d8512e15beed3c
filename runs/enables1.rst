.. ---------------------------------------------------------------------------
.. enables1.rst    Load-enable checker of the revision 1.1 transfer registers
.. ---------------------------------------------------------------------------

==================================================
Run enables1: every edit of the new logic caught
==================================================

Run ``enables1`` ran ``make eco-flag-mutants`` on commit ``98f6f23`` in a
clean clone with an empty build folder: the patched copy of revision 1.1,
the copy without an edit through every testbench run, then each of the 16
edits of ``tests/cases/eco_mutants`` until a run failed. It took 72 s at
four simulator threads.

1. Cause
========

In run ``rel11`` the edit ``frm_stats/copy_every_cycle``, which loads the
flag's clk_fab copy in every ``clk_core`` cycle, survived every run and
stood as a listed miss. Such a copy holds at each ``clk_fab`` edge the
value that the phased copy holds, so no read shows it. It takes away the
full ``clk_core`` cycle of hold margin that the multicycle hold of the
crossing assumes. The RTL assertion on the crossing checks the phase
signal ``core_phase`` against ``clk_fab``, not the enable of each register.

2. Change
=========

The patched testbench gained ``tb/frm_tb_enables.sv``, a checker bound into
``frm_stats`` for the RTL runs of the patched copy (specification, section
14.4). It fails a run where the flag's clk_fab copy, or the clear's
transfer register out of a core reset, changes after a ``clk_core`` edge at
which ``core_phase`` was not high. A 16th edit,
``frm_stats/clear_copy_every_cycle``, loads the clear's transfer register
in every cycle out of reset, so that the checker's second rule is also
seen to fail. Netlist runs leave the checker out, since a flat netlist has
no ``frm_stats``. The RTL, the layouts of both releases and the sign-off
command's draw are unchanged.

3. Result
=========

The copy without an edit passed all 12 runs, and all 16 edits were caught.
``misses.txt`` lists none. The lines that matter are these.

.. code-block:: text

   the copy without an edit passes every run
   caught frm_stats/clear_copy_every_cycle by run core_reset: BENCH FAIL 24490000 enables: xfer_fab_flag_clear loaded outside the frm_phase phase
   caught frm_stats/copy_every_cycle by run workload: BENCH FAIL 5000 enables: xfer_core_overflow loaded outside the frm_phase phase
   caught frm_stats/copy_other_phase by run workload: BENCH FAIL 5000 enables: xfer_core_overflow loaded outside the frm_phase phase

``copy_every_cycle`` fails first in the reset cycles at the start of the
run, where its copy loads the cleared flag while ``core_phase`` is low, and
again at 23.27 us, after a drop in mid-traffic. ``copy_other_phase`` was
caught by the testbench before the checker existed, and the checker now
fails it first. As a probe, ``clear_copy_every_cycle`` was also run through all 12
runs with the checker left out of the file list: every run passed, so only
the checker catches that edit. The other 13 edits fail on the
testbench's reads of ``STATUS`` and ``ID``.
