.. ---------------------------------------------------------------------------
.. grt1.rst    Global-route overflow at the SRAM row
.. ---------------------------------------------------------------------------

==============================================
Run grt1: global-route overflow at the SRAMs
==============================================

The layout of run ``full3`` routed without a violation, but its global
routes ended with 132 tracks of overflow on 131 gcell edges against the
derated capacity, with free tracks on every edge. The congestion report put
nearly all of it at the top of the channels of the two west SRAM pairs and
in the strip between the SRAM tops and the die edge, mostly on M6, the only
horizontal layer over the SRAMs.

.. code-block:: text

   Overflow: 132 tracks on 131 gcell edges, 0 edges short of tracks.
   M2  2 / 0 / 21    M4  1 / 0 / 20    M6  1 / 0 / 70

Each SRAM has its control and upper write-data pins at the top of its pin
edge, and the core edge lay 0.8 um above the SRAM tops. The nets to those
pins and the horizontal nets across the row therefore met in a strip of
about 3 um at the die edge, where the gcells are small. The west channels
also carry the most write logic. Each variant below was built from the
floorplan to global routing on 3 or 4 threads and judged there.

.. list-table::
   :header-rows: 1

   * - Variant
     - Overflow (tracks)
     - Setup WNS, SS, at global route
     - Router DRC
   * - 12 um channels, M6 at 15% (``full3``)
     - 132
     - +11.0 ps
     - 0
   * - 16 um channels
     - 18
     - +2.9 ps
     - 0
   * - 20 um channels
     - 497
     - -0.3 ps
     - 0
   * - 12 um channels, row 5 um below the core edge
     - 59
     - +13.2 ps
     - 0
   * - 16 um channels, row lowered
     - 157
     - +11.7 ps
     - 0
   * - 16 um channels, M6 at 10%
     - 3
     - +5.8 ps
     - 0
   * - same, 100 rip-up rounds
     - 12
     - +17.1 ps
     - 0
   * - same, scan chains snaked by columns
     - 45
     - -10.8 ps
     - 0
   * - same, row lowered, soft blockage over the corridor
     - 4
     - +10.2 ps
     - 0

Single runs move by tens of tracks with any change to placement, so only
consistent results were taken. The 16 um channels and the lowered row
with a cell-free corridor above it removed the overflow at the top edge in
every run. M6 at 10% removed most of what was left over the SRAMs.
