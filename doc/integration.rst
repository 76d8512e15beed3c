.. ---------------------------------------------------------------------------
.. integration.rst    Notes for integrating frm into the chip
.. ---------------------------------------------------------------------------

==============================
Sagamore-FRM integration notes
==============================

1. Block
========

``frm`` is one hard block with top module ``frm_top``, one supply pair
(``VDD``, ``VSS``) and nine SRAM macros inside. Its ports, registers and
visible behaviour are given in the interface specification. The block is one
of four receive ports of the bridge, and each copy is the same layout.

2. Views
========

``make views`` writes the hand-off views below into ``build/frm/views`` from
the final layout, which ``make final`` builds from a clean checkout. The
views are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - ``frm_top.gds``
     - routed layout with fill, cells kept as instances
   * - ``frm_top.lef``
     - abstract, 290.520 x 145.260 um, with pins on M5 and M7 along the
       south edge and every used layer blocked over the die
   * - ``frm_top_SS.lib``, ``frm_top_TT.lib``, ``frm_top_FF.lib``
     - functional-mode timing views from extracted parasitics, each written
       in a session with its own corner alone, so that the fast view never
       takes the slow delays. The input ports carry no driver in these views.
   * - ``frm_top.v``
     - routed netlist with scan stitched, without taps, fill and decaps
   * - ``frm_top.spef``
     - parasitics of the routed layout. One set of RC rules serves every
       corner.
   * - ``frm_top.odb``
     - routed database of the final layout
   * - ``frm_top_pins.txt``
     - pin order from west to east, with direction, layer and place
   * - ``frm_top_func.sdc``, ``frm_top_shift.sdc``
     - constraints of each mode, written with every port budget resolved to
       a number, so that they need none of the block's own Tcl

The port budgets count from the mean clock arrival at the port registers.
The written constraints therefore name a register clock pin as the
reference of each port delay.

3. Clocks
=========

``clk_core`` and ``clk_fab`` must come from one PLL with their rising edges
aligned at the pins of the block, ``clk_fab`` at half the rate of
``clk_core``. The block transfers data between them only on the ``clk_core``
edge in the middle of the ``clk_fab`` period, so a skew of up to 80 ps
between the two pins costs no function. ``scan_clk`` comes from a tester pin
and drives both trees in shift.

4. Resets
=========

``rst_core_n`` and ``rst_fab_n`` are asynchronous and active low, and each is
synchronized inside the block. Each must last at least 8 ``clk_fab`` cycles
while both clocks run. At power-up both must be asserted together. A reset
of one domain alone is allowed at any time, with the effects that the
interface specification gives.

5. Pins
=======

All 1,919 pins sit on the south long edge, alternating between M5 and M7,
in the neighbours' order: input lanes 0 to 7 from the west end, then the
clocks and resets, the output segments 0 to 15, the AHB-Lite ports and the
test ports. The order is set by ``flow/floorplan.tcl``.

6. Test
=======

Functional operation needs ``test_mode`` and ``scan_en`` low. In shift,
``test_mode`` and ``scan_en`` are high and ``scan_clk`` runs at up to
100 MHz. The 16 chains each hold at most 1,000 flops and each keeps to one
clock tree. ``scan_out`` is low in functional mode.
