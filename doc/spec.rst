.. ---------------------------------------------------------------------------
.. spec.rst    Sagamore-FRM design specification
.. ---------------------------------------------------------------------------

===============================
Sagamore-FRM specification
===============================

1. Design
=========

Sagamore-FRM is the receive framer of one port of a bridge between an FPGA
and the packet fabric of an ASIC. It takes Interlaken packet-mode traffic from
the PCS as eight 64-bit blocks per ``clk_core`` cycle, decodes the control
words, checks the CRC-24 of every burst, strips idle and control blocks,
stores whole packets in a 32 KB buffer and delivers the good ones to the
fabric as a 1024-bit stream of sixteen 64-bit segments per ``clk_fab`` cycle.
Errored packets and packets that do not fit are dropped whole. A 32-bit
AHB-Lite slave reads per-channel statistics. The PCS, with lane deskew, is
outside the block.

The block is one flat level, ``frm``, with top module ``frm_top``. At about
48,000 cells and nine macros a hierarchy would add views and budgets without
shortening any run, so the sign-off timing of the level is its flat timing.
The ports, the register map and every rule that is visible outside the block
are in the interface specification. This document gives the structure behind
them, with the sizes and margins that follow from the statement of work.

2. Rates and sizes
==================

The sizes below follow from the statement of work and from the minimum
packet of 64 bytes used for line-card buffer arithmetic in the lecture notes
on the design of big fast routers.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure
   * - Input rate
     - 8 blocks x 64 bit x 1 GHz = 512 Gb/s
   * - Output rate
     - 16 segments x 64 bit x 500 MHz = 512 Gb/s
   * - Buffer
     - 8 SRAMs of 256 x 128 bit, one 1024-bit word per address, 256 words, 32 KB
   * - Buffer slots
     - one write slot and one read slot per ``clk_fab`` cycle, 1024 bit each,
       equal to the line rate
   * - Minimum packet
     - 64 bytes = 8 data blocks; with its combined EOP/SOP word 9 blocks, so
       at most 7.11 data blocks per cycle
   * - Descriptors
     - only packets of 8 or more segments take one, so at most 2 end in a
       word of 16 segments, and 256 words need at most 512 entries; 2 entries
       per word of the 256 x 64 SRAM
   * - Statistics
     - ``STAT_CHANNELS`` + 1 sets of a 32-bit packet, a 48-bit byte and a
       32-bit error counter, in flops
   * - Flip-flops
     - about 12,500 estimated; 16 chains of 1,000 hold at most 16,000

The buffer holds 256 words. At the line rate a full buffer drains in 256
``clk_fab`` cycles, 512 ns.

3. Units and pipeline
=====================

3.1 Units
---------

Each unit is one module in one file. The clock column gives the domain of
the unit's registers.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Module
     - Function
     - Clock
   * - ``frm_lane_decode``
     - input register, control-word decode, packet state, admission of data
       blocks, removal of packets that open and close within one cycle
     - clk_core
   * - ``frm_crc24``
     - CRC-24 of every span over eight lanes, any start and end lane
     - clk_core
   * - ``frm_compact``
     - removes idle, control and removed data blocks, shifts the kept blocks
       together by 0 to 7 lanes
     - clk_core
   * - ``frm_packer``
     - eight slices, one per data SRAM, each with its own write row; write
       slots, descriptor commit, overflow and rewind
     - clk_core
   * - ``frm_reader``
     - descriptor prefetch, read addresses, segment marks, masking of dropped
       packets, credits
     - clk_core
   * - ``frm_gearbox``
     - transfer to clk_fab, skid buffer, output register, valid/ready
     - clk_fab
   * - ``frm_stats``
     - per-channel and block-wide counters in flops
     - clk_core
   * - ``frm_ahb``
     - AHB-Lite slave and register map
     - clk_fab
   * - ``frm_phase``
     - clk_fab phase seen in clk_core
     - both
   * - wrappers
     - ``frm_sram_256x128``, ``frm_sram_256x64``, ``frm_clock_gate``,
       ``frm_clock_mux``, ``frm_reset_sync``
     -

3.2 Input pipeline
------------------

The input register holds the eight lanes for one cycle of decoding. Decoding
evaluates the packet state of the interface specification over the eight
lanes in lane order as parallel prefix logic, because a control word in lane
``i`` sets the state that every later lane sees. It keeps a data block only
while an admitted packet is open, and removes the data of packets that open
and close within the cycle. Compaction then shifts the kept blocks together
in two cycles, and the CRC check of every span runs beside it, so each
packet's CRC result meets its end at the compaction output. The compacted
stream carries at most one packet end and one packet start per cycle, the
end first.

3.3 Commit latency
------------------

The fabric adapter's latency budget limits the time from an EOP word in the
input register to its descriptor commit to 10 ``clk_core`` cycles. The split
below leaves one cycle in hand.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Cycles
     - Cumulative
   * - decode
     - 1
     - 1
   * - compaction, CRC check beside it
     - 2
     - 3
   * - broadcast to the slices
     - 1
     - 4
   * - packer row
     - 1
     - 5
   * - wait for the slice's previous row, at most two slots
     - 4
     - 9

The commit happens in the slot that writes the packet's last row. An
assertion in the packer checks the limit on every committed packet, and the
largest value is readable in ``COMMIT_LATENCY``.

4. Packet buffer
================

4.1 Organisation
----------------

SRAM ``k`` holds segments ``2k`` and ``2k+1`` of every word, so one address
reads a whole word from all eight. The SRAMs are written and read on
alternate ``clk_core`` cycles, and ``frm_phase`` tells which cycle is which.
Reads take one word address for all eight SRAMs. Writes give each SRAM its
own row address, so one slot can write the tail of word ``W`` in some SRAMs
and the head of word ``W+1`` in others. Every SRAM input is driven straight
from a register.

4.2 Writer
----------

The packer has one slice per SRAM. Each slice keeps its own copy of the write
offset, updated from the count broadcast by compaction, so that no register
drives more than about 130 mux selects. Synthesis keeps these copies. A slice
writes a row when both its segments are present, or earlier when the row
holds an end segment. Such a partial row is written again once it fills.
Each slice receives at most two segments per slot and writes one row per
slot, so the writer keeps the line rate.

4.3 Descriptors
---------------

Descriptors form a FIFO in packet order. Each is a 32-bit entry with the end
word, the end segment, the bytes in the end segment, the channel and an
error bit, and the 256 x 64 SRAM holds two per word. The tail of the FIFO is
a small queue in flops that the reader sees, and the SRAM is written only
with complete pairs. A packet commits when its descriptor enters that queue,
in the slot that writes the last of the packet's rows, so the reader never
sees a descriptor before its data.

4.4 Drop and rewind
-------------------

Every stored packet is either committed or rewound.

- A packet of 64 bytes or more that ends in error (EOP with error, CRC
  mismatch, cut off by an SOP or a channel change) is committed with its
  error bit, and the reader masks it.
- A runt, and every packet that would overflow, is rewound. The write
  position returns to the packet's first segment, the slice that shares a
  row with the previous packet's last segment restores that segment from a
  copy taken at SOP, and no descriptor is written.

A packet would overflow when the writer needs a word that the reader has not
freed. The rest of it is discarded, and a packet that starts while the buffer
is full is discarded whole. Only packets of 8 or more segments take
descriptor entries, so the entries never run out before the words.

4.5 Reader
----------

The reader delivers a packet only after its descriptor commits. It
prefetches at least three descriptors, reads one word per read slot, marks
the committed segments of good packets with SOP, EOP, empty and channel,
masks the segments of errored packets and frees a word once it has passed
it. A word whose later segments were not committed when it was read is read
again, and only its new segments are then valid. Reads are issued against
credits for the gearbox's skid buffer, so a word in flight always has a place
when ``fab_ready`` falls. Draining a full buffer gives 16 segments per
``clk_fab`` cycle while ``fab_ready`` is high.

The kit's behavioural model of these SRAMs ORs each write into the old
contents. The project's own model, used in every simulation, writes
normally and, like the kit's, gives an unknown output in a cycle without a
chip enable.

5. Clocks and crossings
=======================

5.1 Clocks
----------

The block has three clocks.

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 22 32

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
     - Drives
   * - ``clk_core``
     - chip PLL
     - 1.0 ns
     - 30 / 10 ps
     - datapath, SRAMs, statistics
   * - ``clk_fab``
     - same PLL, 2:1, edges aligned at the pins
     - 2.0 ns
     - 60 / 10 ps
     - gearbox, output stream, AHB-Lite
   * - ``scan_clk``
     - tester pin, asynchronous
     - 10 ns
     - 100 / 10 ps
     - both trees in shift, through ``frm_clock_mux``

The two modes are set by case analysis on two static ports.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks timed
   * - ``func``
     - 0
     - 0
     - clk_core, clk_fab
   * - ``shift``
     - 1
     - 1
     - scan_clk

5.2 Crossings
-------------

``clk_core`` and ``clk_fab`` are timed together. Every data transfer between
them is launched or captured by a ``clk_core`` register on the edge in the
middle of the ``clk_fab`` period, selected by ``frm_phase``, so each
direction has a full ``clk_core`` cycle of setup and of hold margin. The
crossing registers carry ``xfer_core_`` (launch towards clk_fab) or
``xfer_fab_`` (capture from clk_fab) in their names. The SDC finds them by
that name and gives their paths a one-cycle multicycle hold. Assertions in the
RTL check that their enables fire only in the cycle that ends on the
mid-period edge. Launch registers have no reset, so a reset never changes
them on an aligned edge. A control bit that a reset must clear at any edge
(a word-valid bit, for example) carries no such name and keeps its ordinary
hold check.

5.3 Phase detector
------------------

``frm_phase`` keeps ordinary timing. A ``clk_fab`` register toggles on every
edge. Its output is sampled on the falling ``clk_core`` edge, 500 ps from
either ``clk_fab`` edge, then retimed on the rising edge, and two retimed
samples that differ mark the phase. The toggle is reset only by the core
reset retimed into ``clk_fab``, so a fabric reset alone leaves it running.

5.4 Resets
----------

``rst_core_n`` and ``rst_fab_n`` are asynchronous inputs. Each is
synchronized by ``frm_reset_sync`` in each domain that needs it, and is used
synchronously. No other flop sees a raw reset. In test mode the synchronized
resets are held inactive. The behaviour of each reset alone is part of the
interface specification. Inside the block it follows from three rules: the
reader's credits and the gearbox's skid buffer are cleared by either reset
and refilled only once both domains are out of reset, the AHB-Lite
pending-transfer flag is cleared only when both resets are asserted, and the
gearbox remembers an open output packet so that a core reset can close it.

6. Floorplan
============

6.1 Outline
-----------

Standard cells were estimated at 7,500 um2 after scan, tree and repair, and
the macros take 11,938 um2 (eight of 1,404.5 um2 and one of 702.2 um2). At
50% utilization the core is about 39,000 um2, a 2:1 outline of about 280 x
140 um. The outline is set from the measured cell area at RTL freeze.

6.2 Macros and logic
--------------------

All pins sit on the south edge, so the compaction and packer span the edge
and the SRAMs sit behind them. The eight data SRAMs stand in a row along the
north edge, upright, in four mirrored pairs whose pin edges face a shared
channel of about 12 um. Each SRAM sits over the pins of its two output
segments, so read data fall straight to their pins. The descriptor SRAM
closes the row at its west end, next to the packer control. Lane decode, CRC
and compaction fill the west region behind the lane pins, and the statistics
sit north of them. The compacted stream runs east along the south band to
the eight packer slices, one below each SRAM. Each slice's write registers
and each SRAM's read capture sit in the pair's channel. The reader's control
is at the west end of the band, and the gearbox slices lie between the
channels and the output pins. The AHB-Lite slave sits at the east end behind
its pins and reads counters through registered hops with wait states.

6.3 Pins
--------

The 1,919 pins alternate between M5 and M7 along the south edge in the order
of the interface specification. On a 280 um edge each layer carries a pin
every 290 nm, about six M5 or four M7 tracks.

7. Power grid
=============

The grid uses M1 and M2 rails, M5 and M6 straps over the logic, a macro grid
over the SRAMs and block supply pins on the top straps. Signals use M1 to M7
only. The static IR analysis takes 4 mW for each 256 x 128 SRAM and 2 mW for
the 256 x 64 SRAM, and holds each rail within 3% of the supply.

8. Clock trees
==============

Each functional clock has one tree rooted at its pin, with ``frm_clock_mux``
for ``scan_clk`` at the root. The SRAM clock pins hang on the register tree of
their channel, not on a separate macro tree. Insertion is at most 350 ps on
each clock and skew at most 80 ps within each domain, and the two trees meet
within 80 ps at the crossing registers, with 20 ps as the aim. Clock gates
(``frm_clock_gate``, the kit's ICG with its test enable) sit on each
statistics channel, the decode pipeline, each packer slice and each gearbox
slice.

9. Timing and hold budget
=========================

At SS, 0.63 V and 100 C a ``clk_core`` stage has 1,000 ps less 30 ps of
uncertainty and 5% of derate, about 900 ps, for clock-to-output, logic and
setup. The SRAM's clock-to-output of 218 ps takes the 10% derate of a
typical-only view, 240 ps, so SRAM outputs are registered before any logic.

The hold-buffer limit is 10% of the standard-cell area, about 750 um2 at the
estimated area. The 1,178 SRAM input pins need about 60 ps each at FF (the
SRAM's 50 ps hold plus uncertainty). With the hold cells HB1xp67 to HB4xp67,
which the platform bars by default and the flow allows for hold repair, that
is about 190 um2; with BUFx2 alone it would be about 430 um2. Port budgets
count from the mean clock arrival at the port registers, so the insertion
delay does not enter the input hold paths, and the output and AHB-Lite ports
add 50 to 100 um2. The data crossings need none with the multicycle hold. The
shift paths are measured after the first stitched placement. Every hold
buffer's name gives its class (crossing, macro, scan, other), so the hand-off
report can split the area.

10. Scan
========

There are 16 chains of at most 1,000 flops. Chains keep to one tree, about 13
for ``clk_core`` and 3 for ``clk_fab``, so no shift path runs between the two
trees. Flops are swapped to scan flops after the floorplan and stitched by
location after global placement. The reset synchronizers are not in the
chains, and no chain ends on a synchronizer's first stage. The scan ports
stand in the RTL with their outputs tied low.

11. Verification
================

The testbench is self-checking and is written from the interface
specification. It generates its own traffic, predicts the delivered stream
and the counters, and checks the output protocol, the AHB-Lite protocol and
the absence of unknown control outputs after reset. One run is a sustained
workload that measures the input and output rates and gives the activity for
power. Each review finding has its run, as the design review lists. The
reference model in ``model/`` is written from the same specification and
gives the expected stream and counters for the vector scenarios in
``tests/cases/``.
