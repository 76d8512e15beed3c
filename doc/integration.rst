.. ---------------------------------------------------------------------------
.. integration.rst    Notes for integrating frm into the chip
.. ---------------------------------------------------------------------------

==============================
Sagamore-FRM integration notes
==============================

1. Block
========

``frm`` is a hard block with top module ``frm_top``, one supply pair
(``VDD``, ``VSS``) and nine SRAM macros inside. The die is 290.520 x
145.260 um, and every signal pin sits on its south edge. The block is one of
four receive ports of the bridge, and each port is the same layout. Its
ports, registers and visible behavior are given in the interface
specification, and its size in the specification, section 6.1.

Figures in these notes come from run ``rel1``, the sign-off run of
release 1.0, unless a row names another source.

2. Pins
=======

2.1 Signal pins
---------------

The 1,919 signal pins sit on the die's south edge in the neighbors' order,
spread evenly from one core corner to the other at a pitch of about
0.147 um. Odd pins in the order are on M5 and even pins on M7, so each layer
carries a pin about every 0.295 um. The groups below run from the west end.

==================  =========  ==========  ==========
Group               Order      West (um)   East (um)
==================  =========  ==========  ==========
Input lanes         1-521      4.044       80.652
Clocks and resets   522-525    80.784      81.228
Output stream       526-1790   81.360      267.600
AHB-Lite            1791-1884  267.708     281.424
Test                1885-1919  281.580     286.572
==================  =========  ==========  ==========

Within a group the order is that of the interface specification, section 2,
with bus bits in rising order. The clocks and resets stand in the order
``clk_core`` (M7), ``clk_fab`` (M5), ``rst_core_n``, ``rst_fab_n``. Each pin
is a rectangle at the die edge, 0.024 x 0.084 um on M5 and 0.032 x 0.070 um
on M7. The order is set and checked in the floorplan step, and
``frm_top_pins.txt`` (section 9) lists every pin with its place.

2.2 Supply pins
---------------

``VDD`` and ``VSS`` are the M6 straps of the block's grid. They run east to
west across the core, 0.288 um wide, and each net has a strap every 5.4 um.
The block has no other supply pin.

3. Clocks
=========

The block takes two functional clocks and a tester clock.

============  =========  ===========================================================
Clock         Frequency  Requirement at the pins
============  =========  ===========================================================
``clk_core``  1.0 GHz    from the chip PLL
``clk_fab``   500 MHz    from the same PLL, 50% duty cycle, each rising edge aligned
                         with a rising edge of ``clk_core``
``scan_clk``  100 MHz    from a tester pin, asynchronous to both, used in test mode only
============  =========  ===========================================================

Either of the two ``clk_core`` edges in each ``clk_fab`` period may be the
aligned one. ``frm_phase`` finds which one after every core reset, and every
transfer between the two clocks then uses the ``clk_core`` edge in the
middle of the ``clk_fab`` period. A ``clk_fab`` edge on a falling
``clk_core`` edge leaves the phase detector no margin and is not allowed.

The block was timed with the two rising edges coincident at the pins and a
hold uncertainty of 10 ps. The paths between the two clocks stay inside the
block and are not in its Liberty views, so chip timing cannot check them.
Skew between the two pins adds to the difference of the trees' arrivals at
the crossing registers. The widest difference between two registers that
exchange data must stay within 80 ps, and on the layout of release 1.0 it
was 30.6 ps at SS, 23.3 ps at TT and 19.9 ps at FF (run ``cross1``). Pin skew
beyond the 10 ps of uncertainty was not timed.

Insertion delay at SS in run ``rel1`` was 266.8 ps on ``clk_core`` and
239.7 ps on ``clk_fab``.

4. Resets
=========

``rst_core_n`` and ``rst_fab_n`` are asynchronous and active low. Each is
synchronized inside the block in each clock domain that uses it, so its
assertion and its release take effect two cycles of that domain's clock
later. The constraints bound each pin to its synchronizers by 1,000 ps
(``rst_core_n``) or 2,000 ps (``rst_fab_n``), without a hold check.

At power-up both resets must be asserted together for at least 8 ``clk_fab``
cycles, with both clocks running, ``test_mode`` low and the AHB-Lite bus in
its own reset with no transfer. The bus reset must drive ``ahb_hready`` high
itself, not from ``ahb_hreadyout``, because the slave's pending-transfer
flag has no reset and can start set, which holds ``ahb_hreadyout`` low. A
point-to-point connection of ``ahb_hreadyout`` to ``ahb_hready`` therefore
needs a gate that forces ``ahb_hready`` high while the bus reset lasts. The
AHB-Lite bus is reset only while ``rst_fab_n`` is asserted. After shift
mode both resets are asserted before ``test_mode`` falls, and the bus is
reset with them. The interface specification sets no order for their
release. A reset of one domain alone is allowed at any time,
also for at least 8 ``clk_fab`` cycles. The table below summarizes what each
reset alone does. The interface specification, section 7, gives the full
rules, and they take precedence.

==============  =================================  =====================================
Reset alone     While asserted                     After release
==============  =================================  =====================================
``rst_core_n``  ``rx_`` input ignored, buffer and  blocks taken from the first cycle
                counters cleared, an open output   after it takes effect, the first
                packet closed with ``fab_err``,    packet from its SOP, accesses to
                accesses to ``0x010`` and above    ``0x010`` and above end with OKAY
                end with ERROR
``rst_fab_n``   ``fab_valid`` and                  a word offered and a transfer
                ``ahb_hreadyout`` low, the core    accepted in the first ``clk_fab``
                keeps receiving                    cycle after it takes effect
==============  =================================  =====================================

In test mode the synchronized resets are held inactive.

5. Test
=======

The two static test ports set the mode.

=============  =============  ===========  =====================================
Operation      ``test_mode``  ``scan_en``  Clocks
=============  =============  ===========  =====================================
functional     0              0            ``clk_core`` and ``clk_fab``
scan shift     1              1            ``scan_clk`` on both trees, functional
                                           clock pins held low
scan capture   1              0            ``scan_clk`` on both trees
=============  =============  ===========  =====================================

The functional and shift modes are constrained and signed off. Capture was
not timed as a mode of its own.

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Each scan input has
its own buffer, and each scan output is the last flop of its chain ANDed
with ``scan_en``, so it stays low in functional operation. Every chain keeps
to one clock tree. The chains of run ``rel1`` are listed below. Chain 9
begins with a falling-edge flop, the phase detector's sampler, so its scan
input reaches the second flop in the same ``scan_clk`` cycle, and the chain
shifts in one cycle fewer than it holds flops.

======  ============  =====  =============
Chains  Tree          Flops  Shift cycles
======  ============  =====  =============
0-8     ``clk_core``  886    886
9       ``clk_core``  886    885
10-15   ``clk_fab``   845    845
======  ============  =====  =============

The eight flops of the reset synchronizers are in no chain.

6. Port budgets
===============

The block was closed to the port budgets below, which the sign-off limits
hold. Each budget counts from the mean clock arrival at the block's port
registers, not from the clock pin. A minimum output delay of -40 ps means
that the data are held 40 ps past the edge.

=================================  =====  ===========  ===============  ================
Ports                              Mode   Clock        Input delay      Output delay
                                                       min / max (ps)   min / max (ps)
=================================  =====  ===========  ===============  ================
``rx_*``                           func   clk_core     40 / 400
``fab_ready``                      func   clk_fab      40 / 1,200
``fab_*`` outputs                  func   clk_fab                       -40 / 800
``ahb_*``                          func   clk_fab      40 / 1,000       -40 / 1,000
``scan_in``, ``scan_out``          func   clk_core     40 / 400         -40 / 400
every data and scan port           shift  scan_clk     40 / 3,000       -40 / 3,000
=================================  =====  ===========  ===============  ================

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output loads 5 fF,
in both modes. The scan ports take a ``clk_core`` budget in functional mode
because the scan flops check their scan inputs there too.

7. Power, IR drop and keep-outs
===============================

The block takes 3% per rail of the chip's static IR-drop budget, measured
from its M6 supply pins, and the chip grid must keep its own drop to those
pins within the rest. In run ``rel1`` the block's own drop was 0.55%.
Power with the activity of the testbench's workload run was 97.5 mW at TT
in the same run. Both are estimates (section 8).

The abstract carries the block's own shapes on M1 to M7 as obstructions.
Chip wires may cross the block on M8 and above, and the chip grid can
reach the M6 supply pins through M7 wherever the block leaves M7 free. The
cells and SRAMs lie in a core inset 4.050 um
from the west edge, 3.942 um from the east edge and 2.160 um from the south
and north edges. No halo around the block was set or checked at chip level,
and DRC was run on the block alone.

8. Estimates
============

The SRAMs have a typical-corner Liberty view only, which every corner reads,
with a 10% derate on its delays each way. Every path into or out of an SRAM
is therefore timed on an estimate, at SS and FF as well, and so are the
block's Liberty views where they include such paths. Power rests on the
same typical view, and the IR analysis takes fixed SRAM powers of 4 mW for
each 256 x 128 SRAM and 2 mW for the 256 x 64 SRAM. The power and the IR
drop of section 7 are estimates.

9. Hand-off views
=================

``make views`` writes the views below into ``build/frm/views`` from the
signed-off routed database, which ``make final`` builds from a clean
checkout. The views are generated and never committed.

======================  ====================  =================  ==================================
View                    Use                   Corner or mode     Limits
======================  ====================  =================  ==================================
``frm_top.gds``         chip layout merge     any                the SRAMs are empty cells, since
                                                                 the kit has no layout for them
``frm_top.lef``         chip floorplan and    any                obstructions are the routed
                        routing                                  shapes, merged, implant layers
                                                                 included
``frm_top_SS.lib``,     chip timing           SS 0.63 V 100 C,   functional mode only, each corner
``frm_top_TT.lib``,                           TT 0.70 V 25 C,    written in its own session, no
``frm_top_FF.lib``                            FF 0.77 V 0 C,     input drivers, no paths between
                                              func mode          the two clocks, SRAM arcs
                                                                 estimated (section 8)
``frm_top.v``           chip netlist, gate    any                routed with scan stitched, without
                        simulation, LVS                          taps, fill and decaps
``frm_top.spef``        flat chip timing      every corner       one set of RC rules for every
                                                                 corner
``frm_top_func.sdc``,   block constraints in  func, shift        every port budget resolved to a
``frm_top_shift.sdc``   flat chip timing                         number against a register clock
                                                                 pin, so they need the block's
                                                                 netlist but none of its Tcl
``frm_top.odb``         ECOs on the routed    any                readable by the router that wrote
                        block                                    it, not by the stock OpenROAD
``frm_top_pins.txt``    pin placement at      any                signal pins only, west to east
                        chip level                               with direction, layer and place
======================  ====================  =================  ==================================

A timing view written with several corners loaded takes the slow corner's
clock-to-output delays into the fast view, which hides hold misses at the
chip level. Each view is therefore written in a session of its own, and
``make views`` then checks that every delay table of the three views is
faster at FF than at TT and at TT than at SS (``scripts/view_corners.py``).
Its bad case, the SS view given as the FF view, must fail
(``make view-corners-bad``, run by ``make signoff``). In run ``rebuild1``
the check passed on both releases: 2,574 delay tables each, 2,566 of them
clock to output and 8 clock insertion, with at most 0.69 times the SS
delay at FF.

10. Revision 1.1
================

Revision 1.1 adds the overflow flag of the interface specification,
revision 1.1, as a functional ECO on the routed database of release 1.0.
For the chip it is a drop-in replacement of the 1.0 block. Ports, pins, pin
order, outline, supply pins, keep-outs and the place of every 1.0 cell are
unchanged, and the port budgets of section 6 hold as they are. Firmware
sees the new ID ``0x46524D02``, STATUS bit 1 and CONTROL bit 1.

``make views`` writes the views of section 9 for revision 1.1 as well,
from the ECO's database, into ``build/frm_eco1/views``, with the same names
and limits. The chip must take the 1.1 Liberty, netlist and parasitics
together, since the ECO changed the logic of AHB-Lite read data bits 0 and
1 and added five registers. The figures that moved from release 1.0 in the
release run ``rel11`` are listed below.

==============================  =============  =============
Figure                          Release 1.0    Revision 1.1
==============================  =============  =============
``clk_fab`` insertion, SS       239.7 ps       247.0 ps
``clk_fab`` skew, SS            16.7 ps        23.5 ps
Port skew, ``clk_fab``, SS      12.0 ps        16.0 ps
Longest chain, ``clk_core``     886            887
Longest chain, ``clk_fab``      845            846
Placed cells                    64,450         64,487
==============================  =============  =============

The latest ``clk_fab`` sink is now the clear request register of CONTROL
bit 1 (``u_ahb.stat_flag_clear_fab``), a port register of ``ahb_hwdata[1]``.
Chains 5 to 8 hold 887 flops and chain 14 holds 846, one more each than in
release 1.0. Chain 9 still shifts in one cycle fewer than it holds flops.

11. The 1,100 MHz grade
=======================

The 1,100 MHz grade is the block of revision 1.1 built again from RTL for
``clk_core`` at 1.1 GHz. For the chip it is a drop-in replacement of release
1.1. Its ports, pin names, layers, positions and pin order, its outline of
290.520 x 145.260 um and its nine macros are those of release 1.1, and
firmware sees the same registers and the same ID, ``0x46524D02``. Two checks
hold the layout to this. The sign-off command's frozen check finds the
ports, pins, pin order and outline equal to those of the routed release
1.1, and ``make frm_1100-lef-compare`` finds the pins and the outline of
the grade's abstract equal to those of release 1.1's abstract. The
interface specification, section 11, gives the times that differ at the
ports. The grade's figures in this section come from its sign-off run
``grade2``, repeated by the release run ``rel12``, and those of revision
1.1 from run ``rel11``.

11.1 Clocks
-----------

The grade takes the clocks in the following table. The rules of section 3
on edge alignment and on the phase detector hold as they stand.

============  =========  ===========================================================
Clock         Frequency  Requirement at the pins
============  =========  ===========================================================
``clk_core``  1.1 GHz    from the chip PLL, period 0.909 ns
``clk_fab``   550 MHz    from the same PLL, period 1.818 ns, 50% duty cycle, each
                         rising edge aligned with a rising edge of ``clk_core``
``scan_clk``  100 MHz    from a tester pin, asynchronous to both, used in test mode only
============  =========  ===========================================================

The widest difference of tree arrivals between two registers that exchange
data was 20.4 ps at SS, 18.3 ps at TT and 18.2 ps at FF (run ``cross1``). Skew between the two pins adds to this difference,
which must stay within 80 ps as in section 3. Insertion delay at SS was
263.9 ps on ``clk_core`` and 246.2 ps on ``clk_fab``.

11.2 Port budgets, resets and test
----------------------------------

The port budgets of section 6 keep their values in picoseconds in both
modes. One exception is added in functional mode. The setup check from the
scan inputs into the phase sampler, the one falling-edge flop at the head
of chain 9, is removed, because ``scan_en`` is held at 0 there and the
equivalence check proves that no scan input then reaches the state of a
register. The hold check of that path stays, and every other scan input
keeps its ``clk_core`` budget of 40 and 400 ps. The specification, section
15.4, gives the reason in full.

The resets follow section 4, with the bounds scaled to the new periods. The
constraints bound ``rst_core_n`` to its synchronizers by 909 ps and
``rst_fab_n`` by 1,818 ps. The shortest reset stays 8 ``clk_fab`` cycles,
14.5 ns on the grade.

Test follows section 5. The grade has 16 chains, each kept to one tree.
Chain 9 again begins with the phase detector's sampler, so it shifts in one
cycle fewer than it holds flops. The chains of run ``grade2`` are listed
below.

======  ============  =======  ============
Chains  Tree          Flops    Shift cycles
======  ============  =======  ============
0-8     ``clk_core``  886-887  886-887
9       ``clk_core``  886-887  885-886
10-15   ``clk_fab``   845-846  845-846
======  ============  =======  ============

Each chain's shift cycles equal its flop count, and chain 9 takes one less.
The longest chain holds 887 flops, as in release 1.1, and the flush of
every chain with ``0011`` and a single one measured these lengths
(``make frm_1100-scan-flush``).

11.3 Hand-off views
-------------------

``make frm_1100-views``, which ``make views`` runs after the views of
releases 1.0 and 1.1, writes the views of section 9 for the grade into
``build/frm_1100/views`` from the grade's routed database. They have the
same names and limits, and ``make frm_1100-final`` builds that database
from a clean checkout. The views are generated and never committed. The
corner check passed on the grade's Liberty views with 2,574 delay tables,
with at most 0.71 times the SS delay at FF.

The grade's netlist is new from synthesis, so the chip must take its
Liberty, netlist and parasitics together and never mix them with those of
release 1.1. Its functional SDC has the grade's periods and carries the
exception of section 11.2.

11.4 Figures
------------

The figures of the grade that differ from those of revision 1.1 are listed
below. Power and IR drop rest on the typical-only SRAM view of section 8,
with the SRAM powers for the IR analysis scaled to 4.4 mW for each
256 x 128 SRAM and 2.2 mW for the 256 x 64 SRAM, and are estimates (E).
The crossing pairs are those of run ``cross1``.

==================================  ================  ================
Figure                              Revision 1.1      Grade
==================================  ================  ================
``clk_core`` period                 1.0 ns            0.909 ns
``clk_fab`` period                  2.0 ns            1.818 ns
Setup slack, func, SS               +23.0 ps          +43.9 ps
Hold slack, FF                      +9.6 ps           +9.1 ps
``clk_core`` insertion, SS          266.8 ps          263.9 ps
``clk_fab`` insertion, SS           247.0 ps          246.2 ps
``clk_core`` skew, SS               50.2 ps           49.5 ps
``clk_fab`` skew, SS                23.5 ps           12.1 ps
Crossing pairs apart, SS            29.9 ps           20.4 ps
Hold buffers                        344.2 um2, 3.43%  368.6 um2, 3.62%
SLVT cells                          4.2%              4.9%
Synthesized cells                   51,353            51,438
Placed cells                        64,487            64,946
Standard-cell area                  10,029 um2        10,197 um2
EOP to commit                       7 cycles, 7 ns    7 cycles, 6.4 ns
Power (E)                           97.5 mW           108.4 mW
Static IR drop (E)                  0.55%             1.32%
==================================  ================  ================

12. The dense derivative
========================

The dense derivative is the block of revision 1.1 built again from RTL on
a smaller outline, for a bridge whose port slot is smaller. Its ports, pin
names, layers and pin order are those of release 1.1, and firmware sees the
same registers and the same ID, ``0x46524D02``. The outline, the pin
positions and the placement are its own, so it is not a drop-in replacement
for release 1.1 in the same place of the chip. The sign-off command's
frozen check finds its ports and pin order equal to those of the routed
release 1.1. The figures in this section come from its sign-off run
``dense5``, repeated by the release run ``rel13b`` of release 1.3.

12.1 Outline and pins
---------------------

The die is 266.220 x 133.110 um, 35,437 um2, with the core inset 4.050 um
from the west edge, 3.942 um from the east edge and 2.160 um from the south
and north edges. The 1,919 signal pins sit on the south edge in the order
of section 2.1, at a pitch of 0.1346 um, so each layer carries a pin every
0.269 um. The pin shapes are those of section 2.1. The groups below run
from the west end.

==================  =========  ==========  ==========
Group               Order      West (um)   East (um)
==================  =========  ==========  ==========
Input lanes         1-521      4.044       74.076
Clocks and resets   522-525    74.192      74.604
Output stream       526-1790   74.704      244.880
AHB-Lite            1791-1884  245.052     257.552
Test                1885-1919  257.724     262.284
==================  =========  ==========  ==========

``VDD`` and ``VSS`` are the M6 straps of the block's grid, as in section
2.2. The SRAM row stands along the north edge as in release 1.0, from x 36.8
to 262.3 um with its halos, and no chip wire may cross the block below M8.

12.2 Spare cells
----------------

The derivative carries 72 spare clusters for later metal-only changes, on
a grid of 14.346 x 14.310 um over the standard-cell rows, clear of the
corridor above the SRAM row and of the channels between SRAMs. Each
cluster holds a tie-low cell, two ``INVx2``, a ``BUFx2``, a ``NAND2x1``, a
``NOR2x1``, an ``AO22x1``, an ``AOI22x1``, an ``OA22x2``, an ``OAI22x1`` and
a scan flop ``SDFHx1``. The gates' inputs are tied low by the cluster's tie
cell and their outputs are open. The flop's D is tied, it sits in a scan
chain of its tree, and it is clocked from the ungated net of the tree of
the nearest registers, never behind a clock gate, so that it runs freely
whenever its clock runs. 58 spare flops are on ``clk_core``, below the
clock select ``u_core_clock_mux.u_mux`` (placed net ``_015025_``), and 14
on ``clk_fab``, below ``u_fab_clock_mux.u_mux`` (placed net ``_015024_``).
In the routed layout each is on a leaf net of that tree, such as
``clknet_leaf_N__015024_``, with clock buffers alone between it and the
clock select. The ``clk_fab`` spare flops are those of clusters 0_4 to
0_8, 1_8 to 1_12, 2_11, 2_12, 2_15 and 2_16, nearest the gearbox. The
clusters beside the AHB-Lite slave, 0_16, 0_17, 1_16 and 1_17, hold
``clk_core`` flops, and the free-running ``clk_fab`` spare flops nearest
the slave are those of clusters 2_15 and 2_16. The clusters lie on the following grid points, each named ``spare_R_C`` by its
row R and column C, with every cell named ``spare_R_C_`` and its kind.

======  =================  =======  ============================
Row     y (um)             Columns  Region
======  =================  =======  ============================
0       9.315              0 to 17  band, west region and pocket
1       23.625             0 to 17  band, west region and pocket
2       37.935             0 to 17  band, west region and pocket
3 to 5  52.245 to 80.865   0 to 3   west region and pocket
6 to 8  95.175 to 123.795  0 and 1  west region
======  =================  =======  ============================

Column C lies at x = 11.223 + 14.346 C um. ``make views`` writes
``frm_top_spares.txt`` into ``build/frm_dense/views``, which lists every
spare cell with its master, the lower-left corner of its site, its
orientation and, for a flop, its tree, its clock net and the tree's root
cell. A metal-only change that uses a
spare flop must keep it in its chain or restitch the chain around it.

12.3 Clocks, budgets and test
-----------------------------

The clocks, resets, port budgets and test of sections 3 to 6 hold as they
stand. The widest difference of tree arrivals between two registers that exchange
data was 20.5 ps at SS, 19.1 ps at TT and 18.5 ps at FF (run ``cross1``), and the insertion delay at SS was 252.3 ps
on ``clk_core`` and 242.8 ps on ``clk_fab``. The chains of run ``dense5``,
spare flops included, are listed below.

======  ============  =======  ============  ===========
Chains  Tree          Flops    Shift cycles  Spare flops
======  ============  =======  ============  ===========
0-8     ``clk_core``  892-893  892-893       3 to 9 each
9       ``clk_core``  893      893           5
10-15   ``clk_fab``   847-848  847-848       0 to 4 each
======  ============  =======  ============  ===========

The flush of every chain with ``0011`` and a single one measured these
lengths (``make frm_dense-scan-flush``). Chain 9 begins with the phase
detector's sampler, as in release 1.0.

12.4 Hand-off views and figures
-------------------------------

``make frm_dense-views``, which ``make views`` runs after the views of the
other levels, writes the views of section 9 into ``build/frm_dense/views``
from the derivative's routed database, with the same names and limits, and
the spare list of section 12.2. The derivative's netlist is new from
synthesis, so the chip must take its Liberty, netlist and parasitics
together and never mix them with those of release 1.1. The figures that
differ from those of revision 1.1 are listed below, with power and IR drop
as estimates (E) as in section 8 and the crossing pairs of run ``cross1``.

==================================  ================  ================
Figure                              Revision 1.1      Dense derivative
==================================  ================  ================
Die                                 290.520 x         266.220 x
                                    145.260 um        133.110 um
Setup slack, func, SS               +23.0 ps          +14.0 ps
Hold slack, FF                      +9.6 ps           +9.1 ps
``clk_core`` insertion, SS          266.8 ps          252.3 ps
``clk_fab`` insertion, SS           247.0 ps          242.8 ps
``clk_core`` skew, SS               50.2 ps           31.3 ps
``clk_fab`` skew, SS                23.5 ps           13.9 ps
Crossing pairs apart, SS            29.9 ps           20.5 ps
Hold buffers                        344.2 um2, 3.43%  379.3 um2, 3.72%
SLVT cells                          4.2%              4.8%
Placed cells                        64,487            65,980
Standard-cell area                  10,029 um2        10,173 um2
Longest chain                       887               893
Power (E)                           97.5 mW           96.3 mW
Static IR drop (E)                  0.55%             0.74%
==================================  ================  ================

13. Revision 1.2 on the dense derivative
========================================

Revision 1.2 is the dense derivative of section 12 with the AHB-Lite access
errors of the interface specification, section 13, made as a metal-only
change on its routed layout (level ``frm_dense_eco1``, specification
section 17). Firmware sees ID ``0x46524D03``, an ERROR response for every
illegal access and the sticky flag ``ACCESS_ERROR`` in ``STATUS`` bit 2,
cleared by ``CONTROL`` bit 2. The AHB-Lite master of the chip must accept
the two-cycle ERROR response of AHB-Lite on this port.

13.1 What changes for the chip
------------------------------

Every cell of the base layers keeps its master, site and orientation, and
the outline, ports, pins and pin order are those of the derivative: the
sign-off command's frozen check finds base layers, ports, pins, pin order
and outline equal to those of the derivative's routed layout, with no cell
added, removed, resized or moved. The change lies in the metal layers of
the south-east corner alone, over the nine spare clusters of grid rows 0 to
2 and columns 15 to 17 beside the slave. The block therefore takes the
derivative's place in the chip as it stands. Its netlist, parasitics and
timing views are new, and the chip takes them together, never mixed with
those of release 1.3. ``ahb_hwdata[2]`` is now read: the spare buffer
``spare_0_17_buffer`` at (256.3, 9.2) um serves as its port buffer, about
16 um of wire from the pin at x 249.084 um, so the port presents 2.67 fF
at TT in the new views against 0.75 and 0.84 fF on bits 0 and 1 (run
``eco12c``), where release 1.3 gave it no load. The clocks, resets, port
budgets, scan chains and test of section 12 are unchanged; the new flag's
register is the spare flop ``spare_2_16_flop``, which already stood at
position 94 of chain 15 on ``clk_fab``, so every chain keeps its length.

13.2 Patch
----------

The RTL, test and model changes are the patches in ``eco/rev12/``, applied
after those of revision 1.1 to a copy of the sources. ``make
frm_dense_eco1-final`` maps the change onto spare cells, proves the patched
netlist equal to the revision 1.2 RTL, reconnects the spares, routes the
changed nets incrementally and writes the final layout; specification 17.2
derives the patch. The cells it takes are listed below by cluster, each
named ``spare_R_C_`` and its kind as in section 12.2.

=======  ===========  ==================================================
Cluster  Site (um)    Cells taken
=======  ===========  ==================================================
0_15     226, 9       ``and_or``, ``inverter_0``, ``nand``, ``nor``
0_16     240, 9       ``and_or``, ``inverter_0``, ``inverter_1``, ``nand``,
                      ``nor``, ``or_and``, ``or_and_invert``
0_17     255, 9       ``and_or``, ``buffer`` (port buffer of
                      ``ahb_hwdata[2]``), ``inverter_0``, ``inverter_1``,
                      ``nand``, ``nor``, ``or_and``
1_15     227, 23.5    ``nand``, ``nor``
1_16     240, 23.5    ``and_or``, ``nand``, ``nor``, ``or_and_invert``
1_17     255, 23.5    ``and_or``, ``inverter_1``, ``nand``, ``nor``
2_15     227, 37.8    ``nand``
2_16     240, 37.8    ``flop`` (``ACCESS_ERROR``), ``nand``, ``nor``
2_17     254, 37.8    ``nand``, ``nor``
=======  ===========  ==================================================

13.3 Spare cells left
---------------------

The 72 clusters keep their tie cells, and every spare that the patch did
not take stays tied, as in section 12.2. The spares left are:

=================  =====  ======  ====
Kind               Built  Used    Left
=================  =====  ======  ====
``INVx2``          144    6       138
``BUFx2``          72     1       71
``NAND2x1``        72     9       63
``NOR2x1``         72     8       64
``AO22x1``         72     5       67
``AOI22x1``        72     0       72
``OA22x2``         72     2       70
``OAI22x1``        72     2       70
``SDFHx1``         72     1       71
=================  =====  ======  ====

Of the spare flops left, 58 are on ``clk_core`` and 13 on ``clk_fab``, in
clusters 0_4 to 0_8, 1_8 to 1_12, 2_11, 2_12 and 2_15. The nine clusters
beside the slave have given all their ``NAND2x1`` gates and every
``NOR2x1`` but that of cluster 2_15, and no cluster lies north of row 2 in
columns 4 to 17, so a later change to the slave takes those kinds from
columns 12 to 14 of rows 0 to 2, west of the slave (column 14 lies at
x 212.1 um). ``make frm_dense_eco1-views`` writes
``frm_top_spares.txt`` into ``build/frm_dense_eco1/views``: every spare
cell with its master, site, orientation, state (``used`` or ``free``) and,
for a flop, its tree, clock net and the tree's root.

13.4 Hand-off views and figures
-------------------------------

``make frm_dense_eco1-views``, which ``make views`` runs last, writes the
views of section 9 into ``build/frm_dense_eco1/views`` from the changed
layout, each Liberty view in a session of its own with the corner check of
section 9. The figures below come from the level's sign-off run
``eco12c``, which the release run ``rel14`` of release 1.4 gave again, but
for the crossing pairs, which are those of run ``cross1``.

==================================  ================  ================
Figure                              Dense derivative  Revision 1.2
==================================  ================  ================
ID                                  ``0x46524D02``    ``0x46524D03``
Setup slack, func, SS               +14.0 ps          +13.8 ps
Hold slack, FF                      +9.1 ps           +9.1 ps
``clk_core`` insertion, SS          252.3 ps          252.4 ps
``clk_fab`` insertion, SS           242.8 ps          242.8 ps
``clk_core`` skew, SS               31.3 ps           31.2 ps
``clk_fab`` skew, SS                13.9 ps           13.9 ps
Crossing pairs apart, SS            20.5 ps           20.5 ps
Placed cells                        65,980            65,980
Spare cells used                    0                 34 of 792
Nets routed again                   none              72
Power (E)                           96.3 mW           96.3 mW
Static IR drop (E)                  0.74%             0.74%
==================================  ================  ================

14. Revision 1.3 on the dense derivative
========================================

Revision 1.3 is laid out afresh from its RTL with the derivative's
floorplan in the level ``frm_dense_rev13`` (specification, section 18). It
replaces releases 1.3 and 1.4 in the chip.

14.1 What changes for the chip
------------------------------

The outline, ports, pins and pin order are those of the derivative, which
the sign-off command's frozen check holds to the derivative's routed
layout. Every cell, the spare cells included, has a placement of its own,
so the netlist, parasitics, GDS and timing views are new, and the chip
takes them together, never mixed with those of releases 1.3 or 1.4. The
ports see the behaviour of revision 1.2 with the changes of the interface
specification, section 14. One of them is a new condition of
section 4: at power-up and after shift mode the AHB-Lite bus must be in its
own reset, with ``ahb_hready`` driven high by that reset and no transfer,
while both resets are asserted, because the slave's pending-transfer flag
has no reset. The
clocks, resets, port budgets and test of section 12 hold as they stand.

14.2 Spare cells and chains
---------------------------

The 72 spare clusters of section 12.2 stand at the same grid sites, 792
cells, none used. Their flops are on the ungated net of the nearest tree,
55 on ``clk_core`` and 17 on ``clk_fab``, against 58 and 14 on the
derivative, so the spare list of the level's views (``make
frm_dense_rev13-views``) gives each cluster's flops anew. The chains hold
848 to 892 flops, and chain 9 begins with the phase detector's sampler.

14.3 Hand-off views and figures
-------------------------------

``make frm_dense_rev13-views``, which ``make views`` runs last, writes the
views of section 9 into ``build/frm_dense_rev13/views``, each Liberty view
in a session of its own with the corner check of section 9. The following
table gives the figures of the released layout (run ``rel15``), with the
derivative's crossing pairs from run ``cross1``.

==================================  ================  ================
Figure                              Dense derivative  Revision 1.3
==================================  ================  ================
ID                                  ``0x46524D02``    ``0x46524D03``
Setup slack, func, SS               +14.0 ps          +19.0 ps
Hold slack, FF                      +9.1 ps           +8.8 ps
``clk_core`` insertion, SS          252.3 ps          275.0 ps
``clk_fab`` insertion, SS           242.8 ps          226.5 ps
``clk_core`` skew, SS               31.3 ps           67.8 ps
``clk_fab`` skew, SS                13.9 ps           18.2 ps
Crossing pairs apart, SS            20.5 ps           52.1 ps
Placed cells                        65,980            65,342
Hold buffers                        379.3 um2, 3.72%  397.7 um2, 3.90%
Power (E)                           96.3 mW           96.7 mW
Static IR drop (E)                  0.74%             0.70%
==================================  ================  ================
