.. ---------------------------------------------------------------------------
.. full4.rst    Sign-off run after the SRAM row change
.. ---------------------------------------------------------------------------

=====================================
Run full4: hold missed in shift at SS
=====================================

The layout of commit ``1258eaf`` (16 um SRAM channels, a routing corridor
above the SRAM row) was built with ``make signoff``. Global routing ended
with 3 tracks over the derated capacity, all on edges with free tracks, and
detailed routing was clean. Sign-off failed on hold in shift mode at SS.

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail hold/shift/SS: -0.004946 ns (at least 0), rx_data[368] to u_decode.in_data[368]$_DFF_P_/D;
           38 of 29084 endpoints miss, by 0.05163 ns in all
   setup_slack_ns=0.012493 hold_slack_ns=-0.004946 cell_area_um2=9926.7

In shift mode the input ports count from the register nearest the mean
arrival of ``scan_clk``. The failing path shows that register and the
capturing lane register both behind the test clock mux, and the late
capture clock (404 ps) against the early reference (346 ps) left no room
for the 40 ps minimum input delay. The functional repair sees the same
ports against ``clk_core``, whose path has no mux inputs and inverter pair
ahead of the tree, and left them at 15 to 20 ps. In run ``full3`` the same
paths had passed by 1.8 ps.

A blanket hold margin of 30 ps in repair closed the paths but took the
hold buffers from 353 to 947 um2 (8.9% of the cell area), nearly all on
scan paths. The repair now pads only the registers behind the data inputs,
with HB1xp67 cells, until their functional hold slack is 35 ps. The own hold
report read the following on the layouts before and after.

.. list-table::
   :header-rows: 1

   * - Hold slack
     - SS
     - TT
     - FF
   * - func, before
     - 17.8 ps
     - 18.4 ps
     - 9.6 ps
   * - func, after
     - 23.9 ps
     - 17.1 ps
     - 8.7 ps
   * - shift, before
     - -2.8 ps
     - 3.6 ps
     - 5.3 ps
   * - shift, after
     - 12.9 ps
     - 15.5 ps
     - 4.7 ps

Both rows come from the own hold report, which reads 2 ps above sign-off
on the worst shift path. Mutants stayed at 24 of 30.
