.. ---------------------------------------------------------------------------
.. eco12a.rst    First metal-only ECO of revision 1.2
.. ---------------------------------------------------------------------------

=======================================================================
Run eco12a: revision 1.2 on the derivative's spares, mapped and routed
=======================================================================

1. Patches and function
=======================

The RTL patch ``eco/rev12/rtl.patch`` (commit ``baa73de``) and the test
and model patches (commits ``04bc048`` and ``57ae61b``) were applied to a
copy of the sources after the patches of revision 1.1. The synthesized
copy (51,162 cells, 13,944 flops) was proved equal to its RTL in 16 s, and
revision 1.1's netlist against the revision 1.2 RTL not equal, at
``ahb_hreadyout``.

The first function run of the sign-off command on the copy failed in two
ways. The design check found 19 bench runs against a limit of 12, and the
run ``access_timing`` failed in the two-state simulator.

.. code-block:: text

   fail bench/runs: 19 runs (at most 12)
   BENCH FAIL 12389000 access_timing: CONTROL 7bc0183a:  read of 00c at clk_fab edge 6193:
        STATUS reads 00000005, expected bit 1 1

The test had switched off its check of STATUS bit 1 by an unknown
expected value, which the four-state simulator skips and the two-state one
turns into a random 0 or 1. A trace showed the design clearing OVERFLOW at
the edge that the interface specification, section 10.2, gives. The check
now has its own switch. The access tests were folded into the existing
runs, 12 in all, and a sweep over 20 seeds found and removed four
seed-dependent faults of the bench (a CRC flip that changed a packet's id
in the errors and random runs, a stale CRC span across resets, and an
overflow in the random run at 80% output ready). The first fault lies in
code of the locked testbench, whose errors and random runs were not tried
at those seeds on the releases. It is listed here as a weakness of the
locked testbench, which stays as it is.

2. Mapping onto spares
======================

``make frm_dense_eco1-spare-map`` compared the revision 1.2 netlist with
the routed netlist at 16,464 endpoints. Random simulation found five
changed endpoints and the proof a sixth (``read_data[2]``), and the
proof loop settled after 23 rounds of counterexamples.

.. code-block:: text

   Endpoints compared 16464
   Changed            6 (1 found by the proof alone)
   New registers      1
   Patterns           8192 random, 736 from counterexamples
   Spare gates used   33, and 1 spare flop

==========  ===  ===  =====  ====  ====  =====  ====  =====  =========
Type        INV  BUF  NAND2  NOR2  AO22  AOI22  OA22  OAI22  scan flop
==========  ===  ===  =====  ====  ====  =====  ====  =====  =========
Used        6    1    9      8     5     0      2     2      1
Left        138  71   63     64    67    72     70    70     71
==========  ===  ===  =====  ====  ====  =====  ====  =====  =========

The gates came from clusters 0_15 to 0_17 (4 to 14 um from the slave),
1_15 to 1_17 (19 to 28 um) and, for five NAND2 and NOR2 gates, 2_15 to
2_17 (33 to 38 um). The flop is ``spare_2_16_flop`` on
``clknet_leaf_19__015024_`` of the ``clk_fab`` tree, position 94 of chain
15, and ``spare_0_17_buffer`` is the port buffer of ``ahb_hwdata[2]``. The
patched netlist was proved equal to the revision 1.2 RTL before the layout
was touched, with the spare flop named as the RTL register in the proof's
copy. With the flop's D left on its tie the proof found the patch not
equal, and a change set naming the wrong tie net was refused by the layout
script.

3. Route
========

``make frm_dense_eco1-spare-patch`` took 70 nets through incremental
global and detailed routing on a copy of the routed database, without
fill.

.. code-block:: text

   Cells added    0
   Cells removed  0
   Cells resized  0
   Cells moved    0
   Spares taken   34
   Nets routed again  70
   Router violations  0, antenna violations 0
   Nets whose wiring changed      72
     of them moved by the router, not in the patch  2

The two other nets were ``_017238_`` and the ``clk_core`` leaf
``clknet_leaf_182__015025_``. The final netlist was proved equal to the
revision 1.2 RTL.

4. Sign-off of the layout
=========================

``signoff run signoff/frm_dense_eco1.toml -j 4 --only`` with every layout
and logic check (``build/signoff/dense_eco1_layout``) passed 22 checks:
placement, grid, size, structure, frozen (5 of 5), LVS, crossings, equiv
(6 of 6), routing, parasitics, macros, electrical, slack (36 of 36),
corners, rtl, exceptions, constrained, clocks, sdc, power, IR drop and DRC.
The goals check failed only on the bench figures, which a run without the
bench does not measure; its four cell goals (none added, removed, resized
or moved) passed. The figures are the following.

=====================================  ============  ============
Figure                                 ECO           Derivative
                                                     (dense5)
=====================================  ============  ============
setup, func SS / TT / FF (ps)          +13.8 / +27.1 +14.0 / +27.5
                                       / +36.0       / +35.5
setup, shift SS / TT / FF (ps)         +833.7 /      the same
                                       +892.6 /
                                       +925.2
hold, func SS / TT / FF (ps)           +22.3 / +19.2 +22.5 / +19.2
                                       / +9.1        / +9.1
hold, shift SS / TT / FF (ps)          +13.0 / +17.9 +14.9 / +19.2
                                       / +9.1        / +9.1
cells added, removed, resized, moved   0, 0, 0, 0    -
nets rerouted                          72            -
IR drop (E), power (E)                 0.74%,        0.74%,
                                       96.3 mW       96.3 mW
DRC, LVS                               0, 0          0, 0
=====================================  ============  ============

5. Function checks and gate level
=================================

The sign-off command's function checks on the copy
(``build/signoff/dense_eco1_function``) passed the bench (16 of 16 items,
12 runs) and coverage. The mutant draw caught 25 of 30 against a bar of 26,
with the five survivors of revision 1.1 and none in the new logic, and the
control draw 18 of 20. The survivor property checks passed on the copy
(``make frm_dense_eco1-slice-proof`` in 23 min, ``make
frm_dense_eco1-mutant-proof`` in 11 min), and the item stands in
``signoff/pending`` as for the other levels. The gate-level check failed
on one run.

.. code-block:: text

   fail final/test=xcheck,access_shift: fails from seed1, seed2, seed3, ones:
        BENCH FAIL 3047000 scoreboard: delivered packet (first block fffff9dcf6fef7fe,
        channel 255) is not a good packet awaiting delivery

At gate level the chains are real, so while the test shifts them the
output register carries scan data, with ``fab_valid`` unmasked because
``test_mode`` holds the synchronized fab reset inactive (interface
specification, section 9). The test kept the fabric ready through shift
mode, so the scoreboard took those words as deliveries. At RTL there are no
chains and the output stays empty. The test now holds the fabric's ready
low from before shift mode until after both resets, and the gate-level
check then passed 24 of 24 items at the sign-off's seeds, in a scratch
checkout with the changed test patch (``--only gatesim``, 18 min). The
failing words were not traced in a waveform to the shift window, so the
cause rests on the reading of the bench and on the fixed run passing.

Not run in this record: the whole sign-off of the level with its record,
``make signoff`` with five levels, the views of the change and its release
run.
