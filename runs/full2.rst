.. ---------------------------------------------------------------------------
.. full2.rst    Second whole sign-off run and the own target checks
.. ---------------------------------------------------------------------------

==========================================
Run full2: gated scan outputs, own checks
==========================================

The layout of commit ``237e48c`` (outline first fixed at 286.623 x 145.312
um, scan outputs gated by ``scan_en``) was built with ``make final`` and
signed off as a whole in 22 minutes on 8 threads. The gate-level runs,
power and IR now pass, and the project's own target checks ran to a verdict
on the same layout for the first time.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[10]
   FAIL  gatesim      24 of 25 items passed   (only the stale pending row)
   FAIL  power        4 of 5 items passed     (only the stale pending row)
   FAIL  ir           2 of 3 items passed     (only the stale pending row)
   OPEN  mutants      1 of 2 items passed
   setup_slack_ns=0.008754 hold_slack_ns=0.007824 power_mw=97.855 ir_drop_pct=1.11

Port buffering in placement left six of the fab-side scan inputs without a
buffer, and the flow's buffer removal took the one that a later repair had
given ``scan_in[10]``. The stitch step now puts a ``dont_touch`` buffer on
every scan input. The die was also made exactly 2:1 (290.520 x 145.260 um)
around the same core, since the own cell-target check read the die at
1.9725:1.

The own checks gave the figures below. The cell-target and floorplan checks
first failed on every chain, because their trace stopped at the new
``scan_en`` gate; both now follow it.

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - Insertion clk_core / clk_fab
     - 259.2 / 246.8 ps
     - 202.7 / 190.3 ps
     - 173.7 / 160.5 ps
   * - Skew clk_core / clk_fab
     - 41.7 / 22.2 ps
     - 38.8 / 18.5 ps
     - 38.6 / 16.8 ps
   * - Crossing mean arrivals apart
     - 0.6 ps
     - 2.3 ps
     - 3.8 ps
   * - Hold slack func / shift
     - 15.7 / 0.7 ps
     - 15.5 / 3.9 ps
     - 8.4 / 5.9 ps

Hold buffers took 353.0 um2, 3.54% of the 9,980.6 um2 of standard cells:
crossing 0, macro 82.6, scan 114.3 and other 156.1 um2. SLVT cells were
4.8%. The scan shift simulation shifted all 16 chains of the final netlist,
and the four-state reset run passed. Each bad case failed as intended.

Not judged here: global routing ended with 132 tracks of overflow against
the derated capacity on 131 edges, although detailed routing was clean
(run ``grt1``).
