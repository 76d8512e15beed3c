.. ---------------------------------------------------------------------------
.. eco12d.rst    Revision 1.2's ECO built from a clean checkout
.. ---------------------------------------------------------------------------

=======================================================================
Run eco12d: the metal-only ECO from a clean checkout
=======================================================================

1. Run
======

Before the release run, commit ``81c4364`` was cloned into an empty folder
with an empty home, and the derivative's build folder of the release run
``rel13b`` (a clean build of release 1.3, GDS digest ``867a1e69...``) was
copied into its empty build folder. ``make frm_dense_eco1-final`` then
made the revision 1.2 copy, its synthesis and the whole ECO from there.

2. Failure and fix
==================

The mapping stopped before any layout step:

.. code-block:: text

   error: no free spare flop on the clk_fab tree in a clk_fab chain

The spare list of the derivative, which the mapping reads, is written by
the spare check. Since the check learnt to mark used spares, its list has a
State column after the orientation. The mapping read the tree and clock net
by position, so it took the state for the tree and found no spare flop on
``clk_fab``. Run ``eco12a`` had mapped the patch from a list written
before that column, and ``make`` had kept it, so the main build never
showed the fault. Commit ``5d791a5`` reads the list by its header, stops
on a list without the State column or with a line it cannot read (seen on
the old list), and leaves out a spare already used.

3. Results after the fix
========================

``make frm_dense_eco1-final`` took 2 min 42 s. The change set equals that
of run ``eco12a`` line for line (6 changed endpoints, 1 new register, 33
gates and ``spare_2_16_flop``), the router left 0 violations and added no
cell, and the GDS digest with the dates zeroed is ``c6ba0034b05e...``,
that of the ECO layout of runs ``eco12a`` and ``eco12c``. ``make
signoff-own-frm_dense_eco1`` passed all 16 steps in 8 min 53 s, the reset
simulation and the proof of the final netlist among them, both run afresh
here. ``make frm_dense_eco1-views`` passed with the corner check, and its
pin list equals the derivative's.
