.. ---------------------------------------------------------------------------
.. grt2.rst    Global-route overflow in the west SRAM channel
.. ---------------------------------------------------------------------------

==================================================
Run grt2: global-route overflow in an SRAM channel
==================================================

Run ``full6`` routed without a violation, but its global routes ended with
5 tracks over the derated capacity on 5 gcell edges, each with free tracks.
The congestion report of the route after repair put all five in the channel
between SRAMs 0 and 1 (x 90.9 to 106.9 um), beside the pin edge of SRAM 1.

.. code-block:: text

   Vertical congestion  capacity:15 usage:16   (101.46, 92.91) - (102.03, 93.48)
   Vertical congestion  capacity:26 usage:27   (104.88, 94.05) - (105.45, 94.62)
   Vertical congestion  capacity:27 usage:28   ( 99.75, 95.76) - (100.32, 96.33)
   Vertical congestion  capacity:27 usage:28   (106.02, 95.76) - (106.59, 96.33)
   Vertical congestion  capacity:27 usage:28   (105.45, 96.33) - (106.02, 96.90)

The edges lie about 40 um above the SRAM bottom, where the SRAM's read
outputs end and its write inputs begin. The nets that cross them are the
write-data muxes of slices 0 and 1 (AO32, AO332 and OA332 cells) and their
select nets, which fan out along the channel. The placer filled the
channel's rows to 55 to 65%, and the packer's broadcast registers west of
the channel feed all eight slices through it, so this channel carries more
than the other three.

Each variant below was built from the floorplan to GDS on four threads and
judged on its global routes. The flow routes once, repairs on the global
routes and routes the repaired nets again. The columns give the tracks over
the derated capacity after each of these routes, and the slack at the slow
corner on the global routes. Every variant routed in detail without a
violation.

==========================================  ======  =======  =======  ========
Variant                                     First   After    Whole    Setup SS
                                            route   repair   route
==========================================  ======  =======  =======  ========
``full6`` (commit ``ce99ff5``)              5       5        -        -2.1 ps
Channel density held to 40%                 10      33       -        +4.5 ps
Channel density held to 30%                 1       40       -        +0.6 ps
40%, whole route after repair               10      33       8        +8.3 ps
50%, whole route after repair               24      16       25       +13.4 ps
Whole route after repair (``7116abc``)      2       29       3        -12.8 ps
Same, placement density 0.55                2       34       1        +6.1 ps
Same, one site of padding in global         0       8        0        +13.6 ps
placement
==========================================  ======  =======  =======  ========

A partial placement blockage over the channels pushed the muxes out of
them, and the overflow moved to the channel mouth below SRAMs 0 and 1
(y 29 to 52 um), where the same nets then met. Routing the nets again as a
whole after repair, rather than only the nets that repair touched, took the
second figure from 29 to 3. One site of padding on each cell in global
placement, which detailed placement then drops, spread the channel's muxes
to about 45% and left no overflow after any route but the incremental one.
Both changes were kept, the blockage was not. The trial with padding gave
setup +22.1 ps at SS and hold +9.6 ps at FF in sign-off timing, against
+25.8 ps and +8.4 ps without it.

The router's congestion report file is not a reliable record of the last
route. When a route ends without overflow the tool keeps the markers of an
earlier route in it, so the figure is read from the log's final congestion
table. The router's own lines are quoted in ``tools/README.rst``, section 6.
