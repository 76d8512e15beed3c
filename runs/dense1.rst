.. ---------------------------------------------------------------------------
.. dense1.rst    First placement and routes of the dense derivative
.. ---------------------------------------------------------------------------

===================================================================
Runs dense1 to dense3: the dense derivative from RTL to GDS
===================================================================

1. First placement and global route (dense1)
============================================

Runs ``dense1`` and ``dense2`` were made on commit ``84f526f`` with the
derivative's first settings in the working tree, and the settings that they
led to were committed as ``9f5f900`` to ``984afc6``. The revision 1.1
sources were synthesized with the settings of release 1.0 in
``build/frm_dense`` and laid out on the outline of specification
section 16.1 with every other setting of release 1.0, on eight threads.
The spare cells were not yet placed. Synthesis gave 51,353 cells and
8,043.6 um2, which with the macros fill 60.08% of the core. Synthesis and
floorplan took 22 s and placement 27 s. The macro placement put the pairs
back to back, with their pins 42.5 um apart, and the row spans x 36.8 to
262.3 um as planned.

The placed layout was timed at SS with ideal clocks, scan flops, clock
gates, the 5% derates and the uncertainties (``make worst-endpoints``).

.. code-block:: text

   WNS 21.6 ps, TNS 0.0 ps, 0 endpoints below zero

   End unit         Slack  Start unit   Endpoint, from startpoint
   u_packer          21.6  u_packer     u_packer.g_slice[6].u_slice.sram_wdata[33]$_DFF_P_/D, from u_packer.broadcast_rebase$_SDFF_PP0_/QN
   u_phase           29.3  port         u_phase.toggle_sample$_DFF_N_/SI, from scan_in[9]
   u_crc             55.9  u_decode     u_crc.span_pass[7]$_DFF_P_/D, from u_decode.in_data[217]$_DFF_P_/QN

Of the 20 worst endpoints, 13 were slice write data from the packer's
broadcast registers, 6 were CRC span checks and one was the scan input of
the phase sampler. The layout placed 60,148 cells and 9,717.5 um2 at 65.1%
utilization with macros. The clock tree step then read +17.8 ps of setup at
SS and +9.7 ps of hold at FF.

The global routes overflowed. The first route ended with 8 tracks over
the derated capacity on 8 gcell edges, and the route after repair with 14.
Eleven of those sat on one gcell boundary at y 113.4 um across the channel
of SRAMs 2 and 3 (x 128.8 to 140.8 um), 12 um below the SRAM tops, and
the other three lay in or beside the same channel.

.. code-block:: text

   Total  4187852  1252289  29.90%  2 / 3 / 14
   capacity:27 usage:28  (131.10, 113.43)  ...  capacity:27 usage:29 (138.51, 113.43)
   Tightest area (38.8, 107.2) (41.0, 109.4) um: 120% of what detailed routing can fill

The nets over those edges were the slice write data, fill data and
the packer's copy registers of slices 3 and 5 to 7, which cross between
slices. The router stopped before detailed routing. The region densities,
taken over the rows of each region with the spares placed (variant 2 below,
whose placement is that of this run with the spares added), were the
following.

=========  ========  =======  ========================================
Region     Rows      Density  Largest named units (um2)
           (um2)
=========  ========  =======  ========================================
west          4,212    55.7%  lane decode 277, packer control 229,
                              compaction 214
pocket        1,655    56.3%  compaction 177, lane decode 166,
                              packer control 102
channel 0     1,025    54.4%  packer slices 152
channel 1     1,025    56.4%  packer slices 208, gearbox 94
channel 2     1,025    58.2%  gearbox 191, packer slices 172
channel 3     1,025    58.3%  gearbox 302, packer slices 53
band west     3,766    56.9%  gearbox 710, reader 275, packer slices 180
band east     3,766    56.8%  statistics 531, gearbox 517, reader 122
corridor        933     3.8%
=========  ========  =======  ========================================

The statistics landed at the east end of the band and lane decode, CRC
and compaction in the west region and the pocket, as the region budget
has it, without fences. The channels stood at 54 to 58% of their rows,
against the 45% that cleared the overflow of release 1.0 in run
``grt2``. The band under the row is 37 um high against 51 um in release
1.0, so the placer had pushed the slice logic and part of the gearbox up
into the channels.

2. Variants at global route (dense2)
====================================

Each variant was laid out from the floorplan to the end of global routing
in a build folder of its own on three threads, with the spare cells placed,
and judged on the global routes. The channel cap is a soft partial
placement blockage over the upper half of each channel, beside the SRAMs'
control and upper write-data pins.

=========================================  =====  ======  ========  =======
Variant                                    First  After   Setup SS  Hold FF
                                           route  repair  at tree   at tree
=========================================  =====  ======  ========  =======
release 1.0 settings, no spares (dense1)   8      14      +17.8 ps  +9.7 ps
1: two sites of padding in placement       2      4       +12.8 ps  +9.9 ps
2: M6 at full capacity over the row        2      1       +13.8 ps  +5.2 ps
3: variants 1 and 2                        0      2       +12.8 ps  +9.9 ps
4, 5: hard partial blockages at 40%        -      -       -         -
6: variant 3 with the channel cap at 40%   0      2       +11.1 ps  +9.7 ps
7: variant 2 with the channel cap at 40%   0      0       +19.9 ps  +9.9 ps
=========================================  =====  ======  ========  =======

Variants 4 and 5 stopped in detailed placement, whose check found the
channels' tap and end cells under a hard blockage (DPL-0033). Variant 7
took the channel rows to 42.5 to 44.7% and left no overflow after either
route. Its placement put the west region, the pocket and the band at 59.7
to 60.7%, and the tightest area stayed at the descriptor SRAM's pin edge
(38.8, 96.9) um at 121%. Padding spread the band as well as the channels
and left two tracks over, so it was not kept. Variant 7 became the
derivative's setting: the cap at 40% in the channels' upper halves and M6
at full capacity over the row.

3. First route to GDS and the blockages in DEF (dense3)
=======================================================

With the settings of variant 7 the flow ran to GDS. Both global routes
were free of overflow, detailed routing ended with 0 violations, and the
post-route ECO took setup at SS to +17.2 ps and hold at FF from -4.5 ps
(shift mode) to +10.1 ps with 0 router violations.

The first sign-off run on this layout (``--only slack,electrical``)
could not read its DEF.

.. code-block:: text

   ERROR (DEFPARS-6543): The defined BLOCKAGES PLACEMENT statement has either
   COMPONENT, PUSHDOWN, SOFT or PARTIAL defined.

DEF takes a placement blockage that is soft or partial, not both. With the
partial blockages removed after placement, the whole flow ran again and the
route after repair overflowed by one track at (95.8, 31.4) um in the band,
so that run stopped in its ECO. The placement and route of variant 7 were
then kept as they were: the database holds the partial blockages until
routing is done, the placed DEF is written without them, and the post-route
ECO removes them. The flow then gave variant 7's routes again, 0 and 0
tracks over, and the same ECO results. The margin is thin, since a single
change after placement put one track over.

The first whole sign-off run on this layout stopped in its netlist reader,
because each spare cluster's tie net had the name of its tie cell
(``spare_0_0_tie`` both a wire and an instance). With the tie nets renamed
``spare_R_C_low`` (commit ``050b638``) the flow ran again from placement
and gave the same global routes, 0 and 0 tracks over, and the same ECO
figures. That layout is the one signed off in run ``dense4``.

The final layout holds 65,718 cells, 10,173.05 um2 of standard cells,
72 spare clusters of 96.6 um2 and 14,015 flops, 66.5% of the core with
the macros. The placed setup WNS at SS was +12.9 ps, at the scan input of
the phase sampler, and the packer's write data kept +94.0 ps.

.. code-block:: text

   WNS 12.9 ps, TNS 0.0 ps, 0 endpoints below zero

   End unit         Slack  Start unit   Endpoint, from startpoint
   u_phase           12.9  port         u_phase.toggle_sample$_DFF_N_/SI, from scan_in[9]
   u_packer          70.2  u_phase      u_packer.tail_committed[3]$_SDFF_PP0_/D, from u_phase.core_phase$_SDFF_PP0_/QN
   u_packer          94.0  u_packer     u_packer.g_slice[5].u_slice.sram_wdata[67]$_DFF_P_/D, from u_packer.broadcast_rebase$_SDFF_PP0_/QN
   u_crc             94.7  u_decode     u_crc.span_first[17]$_DFF_P_/D, from u_decode.in_ctrl[1]$_DFF_P_/QN

The flow from placement to GDS took 97 s of tool time on eight threads.

.. image:: frm_dense_route.png

The routed layout is shown above, from ``make frm_dense-route-image``
reduced to 64 colours.
