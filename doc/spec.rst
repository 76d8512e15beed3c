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

The block is one flat level, ``frm``, with top module ``frm_top``. Its
planned size, corrected after synthesis, is about 51,000 synthesized and
64,000 placed cells with nine SRAM macros (section 6.1). At that size a
hierarchy would add views and budgets without shortening any run, so the
sign-off timing of the level is its flat timing.
The ports, the register map and every rule that is visible outside the block
are in the interface specification. This document gives the structure behind
them, with the sizes and margins that follow from the statement of work.

2. Rates and sizes
==================

The sizes below follow from the statement of work and from the minimum
packet of 64 bytes in Design of Big, Fast Routers, section 10.2.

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
     - 64 bytes = 8 data blocks, 9 blocks with the combined EOP/SOP word,
       so at most 7.11 data blocks per cycle
   * - Descriptors
     - at most 512 entries, 2 in each word of the 256 x 64 SRAM. Only
       packets of 8 or more segments take one, so at most 2 end in a word
       of 16 segments.
   * - Statistics
     - ``STAT_CHANNELS`` + 1 sets of a 32-bit packet, a 48-bit byte and a
       32-bit error counter, in flops, with ``STAT_CHANNELS`` = 8
   * - Cells
     - about 51,000 synthesized and 64,000 placed (section 6.1), against a
       first estimate of 48,000 placed and a sign-off ceiling of 96,000
   * - Flip-flops
     - about 14,000 (section 6.1), first estimated at 12,500. The 16 chains
       of at most 1,000 flops hold up to 16,000.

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

The table is the budget. The exact time follows from the write slots and is
stated here as a clarification of the rules above, which it does not change.
A read takes the SRAMs in a cycle that begins at a rising ``clk_fab`` edge. A
write takes every other cycle, and also a read cycle that the reader leaves
unused, so a row is written in the first cycle after it is placed in which
the buffer is not read. The group that holds the EOP word reaches the slices
in cycle 5, counted from 1 at the edge that loads the EOP word into the input
register, and the descriptor enters the tail queue at the edge after the last
row's write. A packet therefore commits 6 cycles after its EOP word is
loaded, or 7 cycles when the buffer is read in cycle 5 and that cycle holds
the packet's last row. It holds the last row in two cases:

- the packet has a data block in the input cycle of its EOP word;
- the packet's last segment is the first of its row (segment ``2k``), because
  such a partial row waits for the end of its packet.

Cycle 5 begins at a rising ``clk_fab`` edge only when the EOP word was loaded
at one. No earlier row can still be waiting then, because reads take at most
every second cycle and a slice starts a row at most every second cycle. The
two-slot wait of the table is therefore never used, and the largest time is 7
cycles. The interface specification states the same rule at the ports.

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
when ``fab_ready`` falls. Draining a full buffer of good packets gives 16 segments per
``clk_fab`` cycle while ``fab_ready`` is high.

The kit's behavioral model of these SRAMs ORs each write into the old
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
resets are held inactive. The behavior of each reset alone is part of the
interface specification. Inside the block it follows from three rules: the
reader's credits and the gearbox's skid buffer are cleared by either reset
and refilled only once both domains are out of reset, no reset clears the
AHB-Lite pending-transfer flag, and the gearbox remembers an open output
packet so that a core reset can close it. A transfer that the fab reset
holds therefore ends with ERROR after it, also while the core reset is
asserted, and at power-up the bus reset clears the flag through
``ahb_hready``.

6. Floorplan
============

6.1 Size
--------

The first estimate put the block at about 48,000 placed cells, 12,500 flops
and 7,500 um2 of standard cells after scan, clock trees and repair, with
nine SRAM macros. Cell counts were estimates, and the statistics channel
count was left open between 8 and 24. With ``STAT_CHANNELS`` at 8, the
bottom of that range, the frozen RTL is larger than the estimate, so the
planned size is corrected to the figures below. No logic was added or
removed to meet the first estimate, and the sign-off ceiling of 96,000 cells
is unchanged. The following table compares the estimate with synthesis and
with the routed block of release run ``rel1``.

=========================  ====================  ===========  =================
Figure                     First estimate        Synthesized  Routed, ``rel1``
=========================  ====================  ===========  =================
Standard cells             48,000 placed              51,090             64,450
Flip-flops                 12,500                     13,938             13,938
Standard-cell area (um2)   7,500 after layout          8,031             10,025
SRAM macros                9                               9                  9
=========================  ====================  ===========  =================

The synthesized netlist is split by unit in the following table, which
``make unit-size`` (``scripts/unit_size.py``) wrote from the synthesis of
the frozen RTL (commit ``f37370d``, ``STAT_CHANNELS`` = 8) with the areas of
the slow-corner Liberty that synthesis used. Only registers, clock gates and
macros keep the instance name of their unit. Every other cell is counted
with the unit whose registers or output ports its fan-out reaches, and the
column "Without prefix" gives how many cells of the row were placed that
way. A cell whose fan-out reaches registers of two or more units is counted
in a row of its own. The nine macros, 11,695.5 um2 in their Liberty view, are
left out.

=================================  ======  ==============  ======  ==========
Unit                                Cells  Without prefix   Flops  Area (um2)
=================================  ======  ==============  ======  ==========
Lane decode                         2,205             986   1,218       459.0
CRC-24                              6,671           6,571     100       919.5
Compaction                          2,754           1,673   1,079       474.2
Packer control, descriptors         3,818           2,758   1,060       572.3
Packer slices (8)                  13,043          10,643   2,400     1,850.7
Reader                              4,233           2,696   1,537       744.8
Gearbox                             9,287           4,237   5,018     1,917.4
Statistics                          6,757           5,285   1,462       963.8
AHB-Lite                              216             165      51        29.5
Clock, reset and test logic            50              23      13         5.9
Logic shared by two or more units   2,056           2,056       0        93.6
Total                              51,090          37,093  13,938     8,031.0
=================================  ======  ==============  ======  ==========

Layout adds the cells in the following table, which the same target wrote
from the routed netlist of run ``rel1``.

=====================================  =======  ==========
Cells added in layout                    Cells  Area (um2)
=====================================  =======  ==========
hold buffers                             5,812       344.0
repair buffers and inverters             6,563       452.8
repair remapped logic                      890        91.1
clock tree buffers                         524       105.7
port buffers                               740        54.0
scan input buffers and output gates         32         2.6
tie cells                                   18         0.8
synthesized cells removed or replaced   -1,219
Change from synthesis                  +13,360
=====================================  =======  ==========

Synthesis alone is 3,090 cells over the estimate for the placed block, and
most of the difference lies in layout, where hold repair adds 5,812 small
hold cells and timing repair 7,453 buffers, inverters and remapped gates.
The flops exceed their estimate by 1,438. The gearbox holds the largest
share of them, 5,018, in three skid words and the output register of 1,248
flops each.

6.2 Outline
-----------

The macros take 11,938 um2 in their abstracts (eight of 1,404.5 um2 and one
of 702.2 um2). The outline was fixed at RTL freeze (section 13) so that the
8,031 um2 of synthesized standard cells and the macros fill 50% of the
core. The core lies on the row and site grid, and the die is exactly 2:1.
The frozen outline is given in the following table.

=======  ===================  ==========  =================
Outline  Size (um)            Area (um2)  Width over height
=======  ===================  ==========  =================
Die      290.520 x 145.260    42,201      2.000
Core     282.528 x 140.940    39,819      2.005
=======  ===================  ==========  =================

The core starts 4.050 um from the west edge and 2.160 um from the south
edge of the die. Scan, the clock trees and repair raise the placed
utilization to 55.2% in run ``rel1``.

6.3 Macros and logic
--------------------

All pins sit on the south edge, so the compaction and packer span the edge and
the SRAMs sit behind them. The eight data SRAMs stand in a row along the north
edge, upright, in four mirrored pairs whose pin edges face a shared channel of
16 um. The row stands about 5 um below the core's north edge, and the corridor
above it takes no logic. Each SRAM has its control pins at the top of its pin
edge, so the corridor carries the nets to them and the wires that cross the
row on M2 and M4, while M6 alone crosses over the SRAMs. Each SRAM sits over
the pins of its two output segments, so read data fall straight to their pins.
The descriptor SRAM closes the row at its west end, next to the packer
control. Lane decode, CRC and compaction fill the west region behind the lane
pins, and the statistics sit north of them. The compacted stream runs east
along the south band to the eight packer slices, one below each SRAM. Each
slice's write registers and each SRAM's read capture sit in the pair's
channel. The reader's control is at the west end of the band, and the gearbox
slices lie between the channels and the output pins. The AHB-Lite slave sits
at the east end behind its pins and reads counters through registered hops
with wait states.

6.4 Pins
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
their channel, not on a separate macro tree. Each SRAM takes its own buffer,
fed from the net one level above the nearest register leaf, so it is clocked
before the registers of its channel. That early clock gives the SRAM input
pins hold margin. The buffer is then made weaker until the SRAM clock pin is
at most 28 ps before the registers' mean arrival at the slow corner, so that
the SRAMs do not set the skew of ``clk_core``. The falling-edge phase sampler
is delayed in small steps to 20 ps after the mean, because its scan input has
half a cycle from its port in functional mode. Insertion is at most 350 ps on
each clock and skew at most 80 ps within each domain, and every pair of
registers of the two clocks that exchange data lies within 80 ps. The two
trees' mean arrivals at the crossing registers are balanced with 20 ps as
the aim. Clock gates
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
first estimate and about 1,000 um2 at the routed area (section 6.1). The 1,178 SRAM input pins need about 60 ps each at FF (the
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

There are 16 chains of at most 1,000 flops. Each chain keeps to one tree, so
no shift path runs between the two trees. Each tree first takes the chains
that keep its own chains at 1,000 flops or fewer, and a chain left over goes
to the tree whose chains are longest. Within a tree the flops are cut into
chains of equal length from west to east. The chains as built are listed in
the integration notes, section 5. Flops are swapped to scan flops after the floorplan and stitched by
location after global placement. The reset synchronizers are not in the
chains, and no chain ends on a synchronizer's first stage. The scan ports
stand in the RTL with their outputs tied low.

11. Protocol models
===================

Packet-mode ordering is a main job of the block, so the packet state and the
buffer pipeline are model-checked in Murphi before the packer and reader are
written. Two models cover them. The sequence model runs the lane-decode
packet state over every sequence of control and data words. The buffer model
runs the packer, the buffer, the descriptor FIFO, the reader and the gearbox
cycle by cycle, at the smallest size at which requests collide. Each model
states its rules in the terms of this specification, and every rule that the
model needed and the plan did not give is stated below.

The two models are listed in the following table.

=================  ===========================================  ==================================
Model              Scope                                        Size
=================  ===========================================  ==================================
``frm_sequence``   packet state of lane decode, CRC outcome,    8 lanes, 8-block minimum packet,
                   runt removal and rewind placement            2 channels
``frm_buffer``     slice rows, data and descriptor SRAMs,       3 words of 4 segments, 2 slices,
                   tail queue, reader, credits, skid buffer     2 descriptors a word, 3 skid words
                                                                and the output register
=================  ===========================================  ==================================

11.1 Sequence model
-------------------

The environment chooses each word freely: a burst control word (SOP or not,
any EOP format, either channel), an idle control word (any EOP format), a
data block, or a cycle with rx_valid low. Every word can also be corrupted. A
corrupted control word fails its own CRC, and a corrupted data block fails
the CRC of the next control word, which models a CRC-24 that detects every
error in its burst. Eight words make one input cycle.

Lane decode keeps the state of one packet: open or closed, channel, an error
mark, the blocks stored in earlier cycles and the blocks kept in this cycle.
The rules below are those of the specification. A word with no rule in the
current state stops the model as a model error.

The following table gives the action for each control word.

==========================================  ===================  ==============================================
Word                                        Packet open          No packet open
==========================================  ===================  ==============================================
EOP (idle or burst), no SOP                 packet ends          protocol error, ignored
burst with SOP, no EOP                      packet cut off,      new packet opens
                                            new packet opens
combined EOP/SOP                            packet ends,         new packet opens, EOP ignored
                                            new packet opens
burst, no SOP, same channel                 packet continues     following data is outside a packet
burst, no SOP, other channel                packet cut off       following data is outside a packet
idle, no EOP                                packet continues     no action
data block                                  kept                 removed, counted as a protocol error
==========================================  ===================  ==============================================

A control word whose CRC fails marks the packet that it closes, or the open
packet it continues, as errored. It also marks the packet that it opens as
errored. The CRC cannot tell a fault in the word from a fault in the burst
before it, so a clean packet that follows a corrupted burst is dropped too.

A packet ends in one of three ways, decided by its length. The following
table gives them.

=================================  ==========================================  ===========================
Length at its end                  Condition                                   Result
=================================  ==========================================  ===========================
fewer than 8 blocks                any                                         runt, dropped, no descriptor
exactly 8 blocks, fewer than 8     any                                         runt, dropped, no descriptor
valid bytes in the last
8 blocks and 64 bytes or more      no error mark, EOP without error, CRC good  committed good
8 blocks and 64 bytes or more      any error                                   committed with error bit
=================================  ==========================================  ===========================

A packet of exactly 8 blocks whose last block holds fewer than 8 bytes has
fewer than 64 bytes. It is a runt, and like every runt it is rewound, not
committed, because the interface specification removes runts.

A runt is removed in two parts. Lane decode removes, before compaction,
every block that the runt has in its closing cycle. The blocks that it
stored in earlier cycles are rewound, and the rewind takes effect before
that cycle's compacted group is placed, so the group starts at the runt's
first segment. Only one packet can be open at the start of a cycle, so a
compacted group holds at most one rewind, and it is always first. This
covers a packet that opens and closes within one cycle, which has at most
six data blocks and is always dropped.

The model checks the following properties.

======================================================  ===============================================
Property                                                Checked as
======================================================  ===============================================
every admitted packet ends exactly once                 an end without an admission, or an admission
                                                        while a packet is open, stops the model
data outside a packet is never stored                   blocks are kept only in the open packet
no corrupted packet is committed good                   every good commit carries no corrupted word
a failed SOP word marks the packet it opens             invariant on the error mark
a clean packet is committed good                        no error bit without a cause
no block is placed behind a rewound packet in a group   assertion in the packer's placement
a packet within one cycle never reaches compaction      its blocks are removed at its end
a runt of 8 blocks is dropped                           cover property, reached
======================================================  ===============================================

11.2 Buffer model
-----------------

The buffer model keeps the design's structure at a smaller width: three
words of four segments, two slices of two segments each, two descriptors a
descriptor word, a minimum of two segments for a descriptor, a compacted
group of at most two blocks per clk_core cycle, a reader that prefetches
three descriptors, and the gearbox's three skid words and output register.
At these sizes at most two packets end in one word, as in the design, and
the writer wraps around the buffer within a few packets.

Its input is the compacted group of each clk_core cycle under the rules of
section 11.1. A rewind is always the first event of a group, a packet that
starts in a group cannot end in it, and a packet with one or two stored
segments may be dropped, two standing for the 8-block runt. Every cycle
alternates between a write slot and a read slot, and the clk_fab edge falls
at the end of the read slot. The following table gives the order of events.

==========  ==================================================================
Slot        Events, in order
==========  ==================================================================
write       read word to the crossing register, one row per slice, descriptor
            pair to the SRAM, commits to the tail queue, input group placed
read        one word read and checked, descriptors fetched, output taken on
            fab_ready, skid to output, crossing register to skid or output,
            input group placed
==========  ==================================================================

Every segment carries a tag with its packet, its index and its first and last
marks. Packets are renamed on every retirement so that the oldest live packet
is always number 0, and words are renamed so that the reader's word is
always word 0. Fields that hold nothing are undefined, so states differ only
in live contents. A segment whose packet has retired or been dropped becomes
undefined, and so does every buffer position outside the range from the
reader to the writer, so a stale, dropped or unwritten segment that is read
is caught. A slice drops a full row once it is written, since the row is
never written again.

The data checks run on each word as it is read. The gearbox only stores and
forwards words in order, so it is modelled by its occupancy: the crossing
register, the number of skid words and the output register.

The model needed the following rules, which the specification takes.

1. A slice writes its waiting row first. It writes its filling row when both
   segments are present or when the row holds the end segment of a packet
   that commits, and writes it again when it fills.
2. A packet commits in the first write slot after which none of its segments
   sits in an unwritten row, not only the row with its end segment. The
   model checks that this is at most two write slots after the end segment
   reaches its slice, which is the two-slot allowance of section 3.
3. On a rewind the slice that holds the shared row keeps the previous
   packet's last segment. If the shared row is still waiting to be written,
   the slice takes it back as its filling row. Only when the row has already
   been written and replaced does the slice rebuild it from the copy taken
   at SOP, marked as written.
4. When the writer needs a word that the reader has not freed, the open
   packet is rewound and the rest of it is discarded. A packet that starts
   in the same group is placed from the rewound packet's first segment, as
   after a runt, and is stored when its blocks of that group fit from there.
   The rewind frees the words that the open packet held, so that packet does
   not start while the buffer is full. The write offset selects between
   positions summed ahead of the decision, so the choice adds no adder to
   its path.
5. The tail queue writes its two oldest entries to the descriptor SRAM in a
   write slot when it holds at least two and the SRAM part is not empty or
   the reader's prefetch is full. Otherwise the reader takes entries from
   the tail queue directly. The reader takes a pair from the SRAM part when
   that part is not empty and it has room for two, and from the tail queue
   only when the SRAM part is empty, so the order is kept. No overflow of
   four tail entries was seen.
6. A read slot delivers every segment of the word that the prefetched
   descriptors cover. Segments of errored packets are masked. A word that
   holds only masked segments is passed without an SRAM read and without a
   credit. Segments not yet covered are read again in a later slot.
7. The gearbox has four places, its three skid words and its output
   register, and the reader holds one credit for each. A read with a
   deliverable segment takes a credit. A place is freed when fab_ready takes
   the word in the output register, and its credit reaches the reader in
   the next read slot. A word that arrives while the output register and the
   skid buffer are empty goes straight to the output register. Credits,
   words between the read and the gearbox, skid words and the output word
   always add up to four.

The model checks the following properties.

============================================  ===================================================
Property                                      Checked as
============================================  ===================================================
data                                          every delivered segment belongs to the oldest live
                                              packet, which is committed good; indexes follow
                                              without a gap; sop and eop marks match the tags
order                                         packets are delivered in commit order; errored
                                              packets are passed in order
no descriptor before its data                 a segment read before its row is written is
                                              undefined and stops the model
credits                                       invariant of rule 7; the skid buffer never
                                              overflows
rate with fab_ready high                      with fab_ready always high, no read waits for a
                                              credit
rows and queues                               no slice holds a third row, no third commit waits,
                                              the tail queue and descriptor SRAM never overflow
no loss at a packet's start                   a packet is discarded at its start only while every
                                              position of the buffer is taken
drain                                         in every run of cycles with no packet open and an
                                              empty group, some packet, word, descriptor or
                                              read position moves at least once in 12 clk_core
                                              cycles until the buffer, queues and gearbox are
                                              empty
============================================  ===================================================

The drain check applies to every state, because from any state the input can
end its open packet and then stay empty. Each step that it counts as
progress uses up a finite amount of stored work, so the buffer drains.

Cover properties show that each run reaches the collisions that the model
exists for. A cover that is not reached fails the run. The following table
lists them.

=================================================  ==========================================
Cover property                                     Runs that must reach it
=================================================  ==========================================
partial row written again                          all
rewind restores the shared row from the SOP copy   all
runt of minimum length rewound                     all
overflow rewinds the open packet                   all
word left to be read again                         all
errored packet masked                              all
reader takes from the tail queue                   all
packet starts where an overflowed packet was       all
rewound
buffer drained                                     all
read waits for a credit                            fab_ready not always high
skid buffer full                                   fab_ready high two cycles in four
descriptor SRAM holds a pair                       runs with short packets
=================================================  ==========================================

11.3 Findings
-------------

Each finding below is a counterexample of the models against the rules
before this section, with the rule that the specification now takes. The
earlier rules stay in the models behind constants, two in the sequence
model and one in the buffer model. ``make model-counterexamples`` checks that
each still gives its trace, and that the buffer model with one credit more
than the gearbox's four places stops on a skid buffer overflow.

The following table lists the findings and their directed tests.

===  ===========================================  ========================================  ==================================
No.  Counterexample                               Rule taken                                Directed test
===  ===========================================  ========================================  ==================================
1    SOP on channel 0 fails its CRC, 8 clean      a failed control word marks the packet    ``model_sop_crc_channel.vec``,
     data blocks and a clean EOP follow: the      it opens as errored (section 11.1)        ``model_sop_crc_combined.vec``
     corrupted packet is committed good
2    SOP A, one block, SOP B, then B's blocks in  a dropped packet's blocks of its last     ``model_short_cut_minimal.vec``,
     the same cycle: a rewind of A would need     cycle are removed in lane decode          ``model_runt_in_cycle.vec``
     B's blocks moved, and no rule places them
3    with only packets that open and close in     the rewind of blocks from earlier cycles  ``model_runt_cut_next_cycle.vec``
     one cycle removed: B opens in lane 6 with    takes effect at the start of the group
     one block, C's SOP in lane 0 of the next     (section 11.1)
     cycle cuts it off, and C's blocks follow
     B1 in the same group
4    a packet fills the buffer and needs its own  it is placed from the rewound packet's    ``model_overflow_sop_same_cycle.txt``
     first word for its last block, and the next  first segment and stored when it fits
     packet starts in the same group: the next    (rule 4)
     packet is discarded with the buffer empty
5    a runt is rewound while the row it shares    the slice takes the waiting row back      ``model_rewind_shared_row.txt``
     with the previous packet waits in its        (rule 3)
     slice
===  ===========================================  ========================================  ==================================

Findings 1 to 3 are counterexamples of the sequence model and finding 4 one
of the buffer model. Finding 5 is a case that the buffer model could not run
without a rule. With its rules
every run of the buffer model is complete and finds no violation (section
11.4). The runs do not reach the case of finding 5, so its directed test is
its only check.

The ``.vec`` files are read by the testbench. Each line is a directive, and
``#`` starts a comment. The following table gives the directives.

===========================  ================================================================
Directive                    Meaning
===========================  ================================================================
``cycle V L0 ... L7``        one clk_core cycle with rx_valid V and the words of lanes 0 to 7
``idle N``                   N clk_core cycles with rx_valid low
``expect C B E``             the next packet at the output is on channel C, with B segments and
                             E valid bytes in the last
``expect_none``              no packet reaches the output
===========================  ================================================================

The lane words are written as follows. The testbench fills data blocks with
the packet and block number and computes the CRC-24 of every control word.

=============  ================================================================
Word           Meaning
=============  ================================================================
``D``          data block
``I``          idle control word without EOP
``IEn``        idle control word with EOP and n valid bytes (1 to 8)
``IEX``        idle control word with EOP and error
``Sc``         burst control word with SOP on channel c
``Bc``         burst control word without SOP on channel c
``EnSc``       burst control word with EOP of n bytes and SOP on channel c
``word!b``     the word with bit b inverted after its CRC is computed
=============  ================================================================

The ``.txt`` cases are directed tests that the testbench codes by hand,
because they depend on the buffer's fill level.

11.4 Runs and limits
--------------------

Both models run with ``make model``, on four threads, with the verifier
compiled at -O2. A run passes only with the verifier's verdict of no error
after a complete search and every cover property reached. A run that stops
at five minutes, crashes or prints no verdict fails. The buffer model runs
three times, once for each fixed fab_ready pattern, and two of the runs
bound the input so that each finishes within five minutes. The following
table gives the runs.

=============================  =====================  ==========================  ============  ==========
Run                            fab_ready              Input bound                 States        Time
=============================  =====================  ==========================  ============  ==========
sequence model                 none                   none                        5,913         under 1 s
buffer, ready high             always high            none                        566,571       31 s
buffer, ready alternate        high every other       5 packets a run             2,421,927     79 s
                               clk_fab cycle
buffer, ready half             high two cycles in     packets of at most 3        1,514,510     73 s
                               four                   stored segments
=============================  =====================  ==========================  ============  ==========

States and times are from ``make model`` in release run ``rel1``. Times are
wall-clock seconds of the search on four threads of a shared machine, so
they vary from run to run.

Every run ends with no error found. With fab_ready always high no read waits
for a credit, because the four credits exceed the credit loop. In the model
that loop is three read slots long, from the read through the move to the
output register to the take.

The models leave the following out.

* Buffer size. The buffer model has three words, not four. With four words
  even the run with fab_ready always high does not finish within five
  minutes. Three words are the least at which five short packets wait for
  the reader, so that the descriptor SRAM holds a pair.
* fab_ready. Each run has one fixed pattern. A free choice in every cycle,
  long stalls and other patterns are not run.
* Input bounds. The run with fab_ready high every other cycle takes at most
  five packets, so states with more packets are reached only with the other
  patterns. The run with fab_ready high two cycles in four takes packets of
  at most three stored segments, so long packets and their overflow meet
  that pattern in no run.
* Gearbox contents. The data checks run at the read, and after it the
  gearbox is modelled by its occupancy, so the model does not check the
  order of words inside the gearbox. A credit reaches the reader in the
  next read slot, sooner than through the clock crossing of the design,
  and all four credits are present after reset, where the gearbox grants
  one per clk_fab cycle.
* Prefetch. The reader prefetches three descriptors, the least the plan
  allows, not the six of the design.
* The waiting shared row of finding 5 is not reached (section 11.3).
* Drain. The drain check lets the input stop and then requires progress.
  It does not show that the buffer drains while packets keep arriving.
* Timing of the pipeline before the packer. Decode, compaction and the
  broadcast are taken as one step, and the CRC result is taken as known when
  a packet ends. The EOP-to-commit time is checked exactly by the
  testbench (section 3.3). The buffer model checks only its own part, the two
  write slots of rule 2.
* Throughput. Besides the credit check with fab_ready high, the models check
  safety and drain, not rate. The rate of 16 segments per clk_fab cycle is
  settled by the drain figure of the testbench.
* Resets. Neither model resets a domain alone. The rule for a core or fab
  reset with a full skid buffer is tested by ``model_reset_credits.txt``
  only.
* Statistics, AHB-Lite, channel numbers in the buffer, byte counts other
  than the 8-block runt, and the descriptor SRAM's address wrap. The
  descriptor SRAM is modelled as a FIFO of eight entries.
* Segment indexes are kept modulo 2 in the buffer model. A loss of an even
  number of consecutive segments inside one packet is therefore caught only
  by the packet and mark checks.
* The buffer model has at most 12 live packets, which it checks.

12. Verification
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

13. RTL freeze
==============

The RTL is frozen at commit ``f37370d`` with ``STAT_CHANNELS`` = 8, and the
outline of section 6.2 is fixed with it as ``DIE_AREA`` and ``CORE_AREA`` in
the flow settings. A later RTL change needs a reason from a report, a review
finding or a failing test, and is listed in the following table with that
reason.

======  ======================================  ================================
Commit  Change                                  Reason
======  ======================================  ================================
(none)
======  ======================================  ================================

14. Revision 1.1
================

Revision 1.1 adds a sticky overflow flag, so that firmware can see that the
buffer has dropped a packet without reading a counter, whose reads take wait
states. It is a functional ECO on the routed database of release 1.0. The
frozen RTL and testbench stay as they are, and the change is a patch that
make applies to a copy. Ports, pins, the outline and every register not
named below keep their revision 1.0 behaviour. The following table gives
what changes at the register port. The interface specification, section
10, gives the exact timing.

===========  ==================================  ==========================================
Register     Revision 1.0                        Revision 1.1
===========  ==================================  ==========================================
``ID``       ``0x46524D01``                      ``0x46524D02``
``CONTROL``  bit 0 clears every counter          bit 0 as before, leaving the flag alone;
                                                 bit 1 clears the flag; both may be set
``STATUS``   bit 0: the core is up               bit 1: ``OVERFLOW``, the flag
===========  ==================================  ==========================================

14.1 Flag
---------

The flag is one ``clk_core`` flop in ``frm_stats`` beside the overflow
counter, on the ungated clock, so that a drop, a clear and the core reset
each reach it whatever the counter gates do. It is set by the same event
register output that adds one to ``OVERFLOW_DROPS``, and cleared by a pulse
of one ``clk_core`` cycle. A drop and a clear in the same cycle leave it
set, so that no drop goes unseen. The core reset clears it.

The packer reports a drop for overflow when the group with the packet's end
reaches it, whether the packet was cut off in mid-packet or discarded whole.
The following table gives the path from the EOP word to the flag, counted
from the edge ``n`` that loads the EOP word into the input register.

========  ==========================================================
Edge      Step
========  ==========================================================
``n+1``   decode
``n+3``   compaction, CRC check beside it
``n+4``   packer decision, drop register (with the broadcast to the
          slices)
``n+5``   event register of the statistics
``n+6``   ``OVERFLOW_DROPS`` counts the drop, and the flag is set
========  ==========================================================

14.2 Clear
----------

The flag clear travels with the counter clear from ``frm_ahb`` over the
existing transfer scheme. The following table gives its path from the edge
``W`` that samples the address phase of the ``CONTROL`` write.

========  ==========================================================
Edge      Step
========  ==========================================================
``W``     write decoded
``W+2``   clear bit registered in ``clk_fab``, with the write data
``W+3``   transfer register in ``clk_core``, loaded in the phase of
          ``frm_phase``
``W+4``   pulse register, high in the first cycle of the transfer
          register only
``W+5``   flag cleared, unless a drop is counted at this edge
========  ==========================================================

The transfer register holds the clear for two ``clk_core`` cycles. The
pulse register takes it in the first only, as the counter clear does, so a
drop counted one cycle after the clear is kept.

14.3 STATUS read
----------------

The ``STATUS`` read takes the flag into ``clk_fab`` through a copy of the
existing transfer scheme: a ``clk_core`` register without reset, named with
``xfer_core_`` and loaded only on the mid-period edge that ``frm_phase``
selects. The multicycle hold query finds it with the other crossing
registers. The read register in ``frm_ahb`` samples the copy at the address
phase, so a read sampled at ``clk_fab`` edge ``A`` returns the flag as it
stood after edge ``A - 2``. ``STATUS`` keeps no wait states.

The phase stops during a core reset, so the copy keeps its last value then.
``frm_ahb`` therefore masks bit 1 with bit 0, which is low while the core is
in reset as seen by either domain and until the core is up. The first
phased edge after the reset loads the copy and raises the core-up bit
together, so a stale copy is never shown.

14.4 Verification
-----------------

The patched testbench is written from the interface specification, section
10. Its overflow run places drops for overflow at exact edges: a packet of
125 blocks on a channel with no other traffic finds a buffer kept full with
``fab_ready`` low, so it is removed, and its EOP word is loaded at a known
edge. ``STATUS`` is read in every ``clk_fab`` cycle around each drop and
clear, and every read is compared with the timing rules. The run covers a
drop counted on a ``clk_fab`` edge and between two, a clear, drops counted
4, 5, 6 and 7 cycles after a clear's address phase, a fab reset alone with
the flag set and a drop during one, a counter clear alone and both bits
together. The core reset run reads ``STATUS`` in every ``clk_fab`` cycle
across a core reset alone with the flag set, released on a ``clk_fab`` edge
and between two, and writes ``CONTROL`` in every cycle of a core reset while
blocks that count as protocol errors arrive in the first input cycle after
it. Every run reads the new ``ID``, and the runs without overflow check that
the flag stays clear after runts, errored packets and CRC errors. The
xcheck run reads ``STATUS`` through the core coming up in the four-state
simulator.

The patched reference model gives the flag's value for every read from a
list of drops, writes and resets, with the rules of the interface
specification. Its self-test holds one case for each rule, and a case file
in ``tests/cases`` holds the sequences of the testbench's overflow run. A
case with two wrong reads must be rejected.

Each line of the logic that the patch adds has an edit in
``tests/cases/eco_mutants``, which the testbench must catch in the
simulator (``make eco-flag-mutants``). A copy loaded in every ``clk_core``
cycle returns the same value at every read, so no port shows it: it only
takes away the hold margin that the multicycle hold assumes, and the RTL
assertion on the crossing registers checks ``core_phase``, not each
register's enable. A checker of the testbench, bound into ``frm_stats`` for
the RTL runs of revision 1.1 (``tb/frm_tb_enables.sv``), therefore fails a
run where the flag's clk_fab copy or the clear's transfer register changes
after a ``clk_core`` edge at which ``core_phase`` was low, the clear's
register out of reset. The netlist runs leave it out, since a flat netlist
has no ``frm_stats``. All 16 edits fail a run, the two copies loaded in
every cycle through that checker alone.

15. Speed grade 1,100 MHz
=========================

Two of the bridge's four ports run from a faster PLL setting, so the block
has a second grade at 1.1 GHz, the level ``frm_1100``. The grade is built
again from RTL with the function of revision 1.1, which is the frozen RTL
with the patch of section 14. It replaces release 1.1 in the chip without
change: the ports, pin names, layers, positions and pin order, the outline
of section 6.2 and the nine macros are those of release 1.1. The register
map and the ``ID`` value ``0x46524D02`` are those of revision 1.1 too, so
firmware cannot tell the grade from revision 1.1 by its ID. Releases 1.0
and 1.1 stay as they are and keep their GDS digests. The grade's figures in
this section come from run ``grade2``, and the release run ``rel12``
gave every one of them again.

15.1 Clocks and targets
-----------------------

The grade runs at the clock periods in the following table.

============  ========  ==============================================  ==========================
Clock         Period    Source                                          Setup / hold uncertainty
============  ========  ==============================================  ==========================
``clk_core``  0.909 ns  chip PLL, 1,100 MHz                             30 / 10 ps
``clk_fab``   1.818 ns  same PLL, 550 MHz, 2:1, edges aligned at the    60 / 10 ps
                        pins
``scan_clk``  10 ns     tester pin, asynchronous                        100 / 10 ps
============  ========  ==============================================  ==========================

Every other target of the statement of work keeps its value. The port
budgets keep their values in picoseconds (lanes 400 and 40 ps,
``fab_ready`` 1,200 ps, output stream 800 ps and held 40 ps, AHB-Lite 1,000
and 40 ps, shift 3,000 and 40 ps), because the neighbours' launch and
capture times do not scale with this block's clock. Insertion delay, skew,
the crossing registers, hold buffers, the SLVT share, layers, scan and IR
drop keep their limits as well.

The rates of section 2 keep their counts of 8 blocks per ``clk_core`` cycle
and 16 segments per ``clk_fab`` cycle, which gives 8 x 64 bit x 1.1 GHz =
563 Gb/s at each port. A full buffer drains in 256 ``clk_fab`` cycles,
465 ns. EOP to commit stays within 10 ``clk_core`` cycles (9.09 ns) and
follows the exact rule of section 3.3. The testbench measures 7 cycles,
6.4 ns against 7 ns in release 1.1. For the IR analysis the SRAM powers
scale with the frequency, to 4.4 mW for each 256 x 128 SRAM and 2.2 mW for
the 256 x 64 SRAM.

15.2 Budget and critical paths
------------------------------

At SS, 0.63 V and 100 C a ``clk_core`` stage has 909 ps less 30 ps of
uncertainty and 5% of derate, about 840 ps for clock-to-output, logic and
setup, against about 900 ps at 1.0 GHz. The half-cycle paths of
``frm_phase`` get 454 ps. The derated SRAM clock-to-output of 240 ps
(section 9) does not scale, so it takes a larger share of the stage.

The paths expected to lose most are listed in the following table with
their slack on the placed layout at SS. The layout was timed with ideal
clocks, scan flops, clock gates, the 5% derates and the uncertainties
(``make worst-endpoints``).

==========================================  ===============================  ==================================
Path                                        Expected                         Placed layout
==========================================  ===============================  ==================================
scan input of the phase sampler, the one    lane budget into a half cycle,   setup check removed (section
falling-edge flop                           about -23 ps, against +23.0 ps   15.4), -34.9 ps at SS on the
                                            in release 1.1, its worst path   routed layout without it
``fab_ready`` into the load enables of      558 ps after the 1,200 ps        +101.1 ps
about 1,100 output register bits            budget and 60 ps uncertainty,
                                            against 740 ps at 500 MHz
each slice's write-offset copy into its     updated in every cycle           +66.5 to +77.2 ps on the slice
130 mux selects                                                              write data from the broadcast
                                                                             rebase
SRAM read data into the read capture        240 ps of the stage              not among the 20 worst endpoints,
                                                                             which reach +80.4 ps
CRC-24 over 512 bits                        the whole stage of about         +46.1 to +74.1 ps on the span
                                            840 ps                           checks
==========================================  ===============================  ==================================

The worst endpoint of the placed layout is one that the table does not
name, the packer's full flag from the compaction count, at +43.4 ps. The
statistics counters follow from +65.0 ps, and the total negative slack is
0. After routing, the sign-off setup slack at SS is +43.9 ps, on a path
between the statistics counters, and ``fab_ready`` into the gearbox is the
worst path at TT and FF.

15.3 Closure
------------

Closure is by physical means first. Synthesis runs at the new periods with
the synthesis settings of release 1.0, the SLVT share is spent on the paths
that need it, and sizing and placement by the data flow follow. Useful skew
stays within the 80 ps skew limit. The RTL may change only where a placed
report shows a path that threshold choice and sizing cannot close, and only
by retiming, register duplication or precomputation that keeps the cycle
behaviour of every port. Such a change would be the grade's own patch,
applied after those of revision 1.1 to the copy of the sources, so that the
frozen RTL and the revision 1.1 patch stay as they are. A change of latency
would change this specification and is outside the grade. ``frm_phase``,
the crossing registers and their enables are never retimed or
precomputed, and a copy of a phase enable must be loaded from the same
retimed sampler.

No such change was needed. The flow of release 1.0 ran unchanged on the
grade's sources, synthesis gave 4.7% SLVT cells and the routed block holds
4.9%, and the clock trees use no useful skew. The grade therefore has no
RTL patch of its own, and the table of section 13 is unchanged.

15.4 Scan input of the phase sampler
------------------------------------

The phase sampler (``u_phase.toggle_sample``) is the one falling-edge flop,
and it heads scan chain 9 as in release 1.0. It must stay at the head of its
chain. Stitched after a rising-edge flop of the same tree, it would take
that flop's new bit at the falling edge of the same shift cycle, so both
would hold one bit, the chain would unload in one cycle fewer and the other
flop's captured response would be lost.

In ``func`` the scan flops still check their scan inputs, and the lane
budget of 400 ps takes most of the sampler's half cycle of 454 ps. Timed
without an exception on the routed layout, that path misses by 34.9 ps at
SS and is the only endpoint below zero. ``scan_en`` is held at 0 in ``func``, so no scan
input reaches the state of a register there. The functional constraints
therefore remove the setup check from the scan inputs into the falling-edge
register alone (``set_false_path -setup``). They find that register by
query as the only register on the falling ``clk_core`` edge, and stop with
an error unless there is exactly one. The hold check stays, and the other
chain heads keep the lane budget.

The written reason is a proof. The equivalence check proves the netlist
with ``scan_en`` at 0 equal to the RTL, which reads no scan input, and the
sign-off command's equivalence and RTL checks compare with ``scan_en`` at 0
as well. The first constraints of the grade removed the setup check from
every scan input. In run ``grade1`` the sign-off check of constrained paths
then failed, because the scan inputs at the heads of the ``clk_fab`` chains,
which are timed on ``clk_core``, had no bound left across the clocks. With
the exception narrowed to the sampler, that check passes in run
``grade2``.

15.5 Multicycle hold
--------------------

The one-cycle multicycle hold of section 5.2 selects the crossing registers
through the phase enable. Every register named ``core_phase`` counts as a
copy of that enable, the original in ``frm_phase`` and any copy loaded from
the same retimed sampler. The query takes the registers named
``xfer_core_`` or ``xfer_fab_`` that the output of some copy reaches. A
register of those names that no copy reaches stops the constraints with an
error, since it could load on any edge. The hold report gives the count of
registers that the exception selects at each corner, and that count must
equal the netlist's count of crossing flops. In run ``grade2`` the query
selected 1,295 registers at SS, TT and FF, the netlist's 1,295 crossing
flops, and hold repair placed no buffer on a crossing.

15.6 Testbench period
---------------------

The testbench of revision 1.1 is locked, and the grade passes it
unchanged. It makes its clocks with a time precision of 1 ps and counts
``clk_core`` edges from the simulation time and its ``+period_ns``. At
0.909 ns the half period of 454.5 ps is rounded, so the edge count drifts
by one edge in about 900 cycles. In run ``grade1`` the two runs that place
drops and resets on exact edges, ``overflow`` and ``core_reset``, failed
for that reason after about 15,000 cycles. The design was not at fault.

The grade's design file therefore gives the testbench a ``clk_core`` period
of 0.908 ns, and ``clk_fab`` is made at half that rate from the same edges,
1.816 ns. This is the nearest period under the target whose half is a
whole picosecond, and it lies within the 1% of the period that the sign-off
command allows. The timing targets stay 0.909 and 1.818 ns. At 0.908 ns all
12 runs pass. The grade's own phase runs (section 15.8) use exactly
0.909 ns with a time precision of 1 fs.

15.7 Area
---------

The outline is inherited from release 1.1 for pin compatibility, and the
starting utilization must stay at 50% within the one point that the
floorplan check allows. The 8,031.0 um2 of synthesized cells of release 1.0
fill 50.15% of the core with the macros, so the 0.85 point left, about
340 um2 of the 39,819 um2 core, lets synthesis grow by about 4%. ASAP7's
threshold variants share one footprint, so a threshold swap costs no area.
The grade keeps the synthesis settings of release 1.0, leaves sizing and
buffering to layout, and duplicates a register only where a report names
it. The following table compares the grade's synthesis with that of
release 1.0.

=====================  ===========  =========
Figure                 Release 1.0  Grade
=====================  ===========  =========
Synthesized cells           51,090     51,438
Flip-flops                  13,938     13,943
Area (um2)                 8,031.0    8,078.5
Starting utilization        50.15%      50.3%
=====================  ===========  =========

Synthesis grew by 47.5 um2, 0.6%. The five extra flops are the registers
of revision 1.1. Placement gave 59,450 cells at 54.4% utilization, and the
routed block holds 64,946 cells and 10,173.40 um2 of standard cells, of
which hold buffers take 368.61 um2 (3.62%).

15.8 Checks
-----------

The grade runs the checks of release 1.0 on its final layout and
sources, and adds checks for its own hazards. Each new check has a bad case
that must fail, and the bad cases of the older checks run with release
1.0. The following table lists the checks with their results in run
``grade2``.

==============================================  ==================================  ==========================================
Check                                           Make target                         Result
==============================================  ==================================  ==========================================
four-state reset simulation at 0.909 ns         ``frm_1100-reset-xcheck``           pass
scan shift simulation                           ``frm_1100-scan-sim``               pass, 16 chains
stitched order, no falling-edge flop after a    ``frm_1100-scan-order``,            pass, the sampler heads chain 9
rising-edge one                                 ``frm_1100-scan-order-bad``
flush of every chain with 0011 and a single     ``frm_1100-scan-flush``,            lengths equal to the flop counts, one
one, measured length against the flop count     ``frm_1100-scan-flush-bad``         less on chain 9
clock insertion, skew and crossing arrivals     ``frm_1100-clock-measure``          ``clk_core`` 263.9 ps and 49.5 ps,
                                                                                    ``clk_fab`` 246.2 ps and 12.1 ps,
                                                                                    crossing pairs within 20.4 ps (SS)
hold buffers by class at SS, TT and FF, with    ``frm_1100-hold-report``,           368.61 um2, 3.62%, crossing 0 um2,
the exception's register count                  ``frm_1100-hold-count-bad``         1,295 registers at each corner
cells, SLVT, outline, utilization, chains       ``frm_1100-cell-targets``           SLVT 4.9%, start 50.3%, longest chain 887
floorplan                                       ``frm_1100-check-floorplan``        pass
pins and outline of the abstract against        ``frm_1100-lef-compare``,           equal, 8 of 8 items
release 1.1                                     ``frm_1100-lef-compare-bad``
phase runs                                      ``frm_1100-phase-runs``,            pass
                                                ``frm_1100-phase-runs-bad``
equivalence                                     ``frm_1100-equiv``                  pass
hand-off views and their corner check           ``frm_1100-layout-views``           pass, 2,574 delay tables, FF at most
                                                                                    0.71 times SS
==============================================  ==================================  ==========================================

The phase runs release the core reset ten times, at five offsets in each
half of the ``clk_fab`` period, and the fab reset alone once. A checker
watches every listed copy of the phase enable and the load of every
crossing register. The bad case, a phase enable that toggles itself from
its reset value, must fail after the five resets of one half and only
those.

The sign-off command passed every check in run ``grade2`` but mutants.
The testbench passed 16 of 16 items, and the frozen check found the ports,
pins, pin order and outline equal to those of the routed release 1.1. DRC,
LVS, equivalence, the RTL, gate-level and coverage checks, crossings, the
electrical checks and static IR drop passed too. The slack in ps is given
in the following table.

=====  ========  ========  ========  ========  ========  ========
Slack  func SS   func TT   func FF   shift SS  shift TT  shift FF
=====  ========  ========  ========  ========  ========  ========
Setup  +43.9     +223.5    +289.4    +836.2    +886.2    +914.0
Hold   +25.7     +19.1     +9.1      +13.8     +19.1     +9.1
=====  ========  ========  ========  ========  ========  ========

The mutant draw catches 25 of 30 against a bar of 26, with the five
survivors of revision 1.1 (3, 9, 12, 24 and 27). The project's property
checks, run again on the grade's copy of the sources (``make
frm_1100-slice-proof`` and ``make frm_1100-mutant-proof``), prove that each
changes no output. The command's own proofs do not decide them, so the item
stands in ``signoff/pending`` as an item of the sign-off command, and the
grade is not signed off.

15.9 Build and sign-off
-----------------------

The grade is built in its own folder, ``build/frm_1100``, by the following
make targets.

================================  ==============================================================
Target                            Action
================================  ==============================================================
``make frm_1100-source``          copies the sources into ``build/frm_1100/src``, applies the
                                  patches of revision 1.1 and writes the grade's design file
                                  with its periods and constraints
``make frm_1100-final``           runs the flow of release 1.0 on that copy, to GDS
``make signoff-frm_1100``         runs the sign-off command with ``signoff/frm_1100.toml``
                                  and the locked ``signoff/frm_1100.limits.toml``, then the
                                  checks of section 15.8
``make frm_1100-views``           writes the hand-off views into ``build/frm_1100/views``
``make signoff``                  builds and signs off release 1.0, revision 1.1 and the
                                  grade, with the survivor proofs of 1.0 and of the grade
``make views``                    writes the hand-off views of all three
================================  ==============================================================

The functional constraints are ``constraints/frm_1100_func.sdc``. Shift
mode keeps ``constraints/frm_shift.sdc`` of release 1.0, since
``scan_clk`` is unchanged. CI (``make test``) runs the grade's function
checks, its placement, equivalence, placed floorplan check and early
sign-off, and its phase runs with their bad case.

16. Dense derivative
====================

A bridge whose port slot is smaller takes revision 1.1 on a smaller outline,
the level ``frm_dense``. The derivative is built again from the RTL of
revision 1.1 at the clocks, constraints and targets of release 1.0, and its
function, register map, ``ID`` value and port timing are those of revision
1.1. Its ports and pin order are those of release 1.1 on the south edge,
while the outline, the pin positions and the placement are its own. The base
layers also carry spare cells for later metal-only changes. Releases 1.0,
1.1 and 1.2 stay as they are and keep their GDS digests.

16.1 Outline
------------

The synthesized standard cells of revision 1.1 take 8,043.6 um2 (51,353
cells, 13,943 flops), and the nine macros take 11,938 um2 in their
abstracts. At a starting utilization of 60% they need a core of about
33,300 um2. On the row and site grid, with the core margins of release 1.0
and a die of exactly 2:1, this gives the outline in the following table.

=======  ===================  ==========  =================  ===========
Outline  Size (um)            Area (um2)  Width over height  Grid
=======  ===================  ==========  =================  ===========
Die      266.220 x 133.110    35,437      2.000
Core     258.228 x 128.790    33,257      2.005              477 rows of
                                                             4,782 sites
=======  ===================  ==========  =================  ===========

The core starts 4.050 um from the west edge and 2.160 um from the south
edge, and ends 3.942 um from the east edge and 2.160 um from the north
edge. The synthesized cells and macros fill 60.08% of it. The die is 84% of
that of release 1.1 and below the limit of 35,500 um2.

16.2 Pins and macros
--------------------

The 1,919 pins keep the order and layers of release 1.1 and spread evenly
over the core width, at a pitch of 0.1346 um, 0.269 um on each layer.

The SRAM row keeps the arrangement of section 6.3. The pins of two
neighbouring pairs lie 42.5 um apart against a pair width of 50.4 um, so the
pairs stand back to back, 1 um apart and centred on their pins, as they
already did in release 1.0. The row then spans x 36.8 to 262.3 um with its
halos, and the data SRAMs stand at y 41.04 um with their tops 5.9 um below
the core's north edge. The descriptor SRAM stands at x 38.77 um at the west
end of the row, with its top level with the others.

16.3 Regions
------------

The row leaves four kinds of region for the logic, given in the following
table with the units planned for each. The laid-out area is the synthesized
area of section 6.1, measured again on revision 1.1, times 1.25, which is
the growth from synthesis to placement with scan, repair and hold buffers
in release 1.0.

==============================  ================  =========  ============================  ===========  ==========
Region                          Bounds (um)       Row area   Units                         Laid out     Share
                                                  (um2)                                    (um2)
==============================  ================  =========  ============================  ===========  ==========
West                            x 4.1 to 36.8     4,212      lane decode, CRC-24,          2,329        55%
                                                             compaction
Pocket under the descriptor     x 36.8 to 57.5,   1,655      packer control and              717        43%
SRAM                            y below 82.2                 descriptors
Band under the row              x 57.5 to 262.3,  7,532      gearbox, reader, statistics,  4,696        62%
                                y below 39.0                 AHB-Lite, shared logic
Four channels                   16 um wide,       4,100      packer slices (8)             2,313        56%
                                y 39.0 to 125.0
==============================  ================  =========  ============================  ===========  ==========

The plan of section 6.3 also put the statistics and the packer control in
the west region, 3,390 um2 synthesized and about 4,230 um2 laid out, which
would fill its 4,212 um2 of rows. The derivative therefore keeps lane
decode, CRC-24 and compaction in the west region, moves the packer control
to the pocket under the descriptor SRAM, and puts the statistics at the
east end of the band beside the AHB-Lite slave that reads them. Their event
inputs are a few dozen bits, while the counters are over 1,400 flops, so
the long wires are few. The regions are not fenced: the placer is free to
cross them, and the density of each region is measured on every placement
(``make frm_dense-regions``).

16.4 Spare cells
----------------

A metal-only change needs cells already in the base layers, so the
derivative carries 72 spare clusters, 96.6 um2 in all, 0.96% of the routed
standard-cell area. Each cluster holds the 11 cells of the following table,
1.341 um2, and its cells stand in two or three neighbouring rows around a
point of a regular grid.

=======================  =====  ==========  ============================================
Cell                     Count  Area (um2)  Connection
=======================  =====  ==========  ============================================
``TIELOx1``              1      0.044       drives every input of the cluster
``INVx2``                2      0.117       input tied, output open
``BUFx2``                1      0.073       input tied, output open
``NAND2x1``, ``NOR2x1``  2      0.175       inputs tied, outputs open
``AO22x1``, ``AOI22x1``  2      0.277       inputs tied, outputs open
``OA22x2``, ``OAI22x1``  2      0.292       inputs tied, outputs open
``SDFHx1``               1      0.365       D tied, clock from the tree, in a scan chain
=======================  =====  ==========  ============================================

The grid is placed by query after the first global placement, 18 columns
by 9 rows at a pitch of 14.346 x 14.310 um over the core. A grid point
takes a cluster where the rows around it are free of the corridor above
the SRAM row, the channels, the SRAM halos and every blockage, which
leaves 72 of the 162 points: all 18 columns of the three rows in the band,
the two columns of the west region up the core, and two columns of the
pocket under the descriptor SRAM. The cells are fixed, and the gates are
``dont_touch`` so that repair neither removes nor resizes them.

A flop with a tied clock has no clock at its clock pin, which the
unclocked-register check fails, and a flop outside the chains breaks full
scan. Each spare flop is therefore an ordinary scan flop and a sink of one
of the two functional trees, and the stitch takes it into that tree's
chains by location. The tree is that of the nearest scan flop after the
first global placement. Within the tree the flop hangs on the ungated net,
the net that drives the tree's clock gates and its ungated registers,
never behind a clock gate: behind a gate it would clock only while that
gate's enable is on, hold any value while the gate is shut, and serve a
metal-only change only for logic under the same enable. The placement
script finds the ungated net by query from the clock port, through the
scan clock select, to the first net that reaches clock pins of registers
or clock gates, and stops if that net's driver is a clock gate.

=============  ==========================  =================================  =====  ========================
Tree           Ungated net (placed)        Driver                             Spare  Clock gates, registers
                                                                              flops  on the net (placed)
=============  ==========================  =================================  =====  ========================
``clk_core``   ``_015025_``                ``u_core_clock_mux.u_mux``         58     13 gates, 6,200 registers
``clk_fab``    ``_015024_``                ``u_fab_clock_mux.u_mux``          14     32 gates, 83 registers
=============  ==========================  =================================  =====  ========================

The tree builder then buffers the net, so each spare flop's clock pin is
on a leaf net of the form ``clknet_leaf_N__015025_`` or
``clknet_leaf_N__015024_`` in the routed layout, with buffers alone
between it and the clock select. The 14 ``clk_fab`` spare flops are those
of the band's clusters nearest the gearbox (columns 4 to 8 of grid row 0,
8 to 12 of row 1, and 11, 12, 15 and 16 of row 2); the clusters beside the AHB-Lite
slave at the band's east end are nearest the statistics counters and take
``clk_core``. The chains stay under 1,000 flops. The flops are not
``dont_touch``, because the tool then refuses to connect the chain and the
clock tree to them. The integration notes, section 12, and the view
``frm_top_spares.txt`` list every spare cell with its site, and every
spare flop with its tree, clock net and tree root.

The first layout (run ``dense4`` and the release run ``rel13``) took the
clock net of the nearest scan flop instead, which put 36 of the 72 spare
flops behind clock gates (design review, D9).

16.5 Closure
------------

The region arrangement of section 16.3 closed with two settings of its own,
found at global routing in runs ``dense1`` and ``dense2`` (records in
``runs/dense1.rst``). On the first placement the channels stood at 54 to
58% of their rows, against the 45% that cleared the overflow of release
1.0, because the band under the row is 37 um high against 51 um and the
placer pushed slice and gearbox logic up into the channels. The global
routes overflowed by 14 tracks in the upper half of the channel of SRAMs 2
and 3. The upper half of each channel, beside the SRAMs' control and upper
write-data pins, therefore takes cells to 40% at most through a soft
partial placement blockage, which the flow keeps until routing is done and
leaves out of the placed DEF, since DEF takes a blockage that is soft or
partial but not both. M6, the only horizontal layer over the SRAM row,
keeps its full capacity there, because more of the wires between the
channels cross over the row than in release 1.0. The channels then placed
at 42.5 to 44.7% and the regions at 59.7 to 60.7%, and neither global route
overflowed. Padding every cell by two sites spread the band as well as the
channels and left tracks over, so it was not kept. The margin is thin: in
one run the partial blockages were removed right after placement, and the
route after repair then had one track over in the band.

No RTL change was needed. In run ``dense3`` the placed layout kept
+12.9 ps of setup at SS with ideal clocks, at the scan input of the phase
sampler, and the worst functional paths, the packer's write data from its
broadcast registers, kept +94.0 ps. Connecting the spare flops to the
ungated nets (section 16.4) left the placement as it was and the global
routes free of overflow, with the channels at 42.0 to 44.5% (run
``dense5``). The following table gives the figures of the sign-off run
``dense5``, which the release run ``rel13b`` gave again from a clean
checkout.

======================================  ==============================
Figure                                  Dense derivative
======================================  ==============================
Synthesized cells, area                 51,353, 8,043.6 um2
Starting utilization                    60.08%
Placed cells, utilization with macros   59,902, 65.2%
Routed cells, standard-cell area        65,980, 10,196.80 um2
Utilization of the routed core          67.0% with the macros
Setup slack, func, SS                   +14.0 ps
Hold slack, FF                          +9.1 ps
``clk_core`` insertion and skew, SS     252.3 ps, 31.3 ps
``clk_fab`` insertion and skew, SS      242.8 ps, 13.9 ps
Crossing pairs apart, SS                20.5 ps
Hold buffers                            379.27 um2, 3.72%
SLVT cells                              4.8%
Longest chain                           893 flops
======================================  ==============================

The hold buffers split into 0.06 um2 of crossing class, 84.77 um2 of
macro, 115.95 um2 of scan and 178.49 um2 of other. The one crossing-class
buffer was added by the post-route ECO for shift mode at FF, where a
crossing register had 7.3 ps of hold slack against the ECO's 10 ps
margin. In functional mode
the multicycle hold takes the crossings, and it selects the netlist's
1,295 crossing registers at SS, TT and FF.

16.6 Checks
-----------

The derivative runs the checks of release 1.0 on its final layout and
sources at its own utilization and outline, and adds checks for its own
hazards. The following table lists them with their results in run
``dense5``, which the release run ``rel13b`` gave again.

==============================================  ======================================  ==========================================
Check                                           Make target                             Result
==============================================  ======================================  ==========================================
four-state reset simulation                     ``frm_dense-reset-xcheck``              pass
scan shift simulation                           ``frm_dense-scan-sim``                  pass, 16 chains
stitched order                                  ``frm_dense-scan-order``,               pass, the sampler heads chain 9
                                                ``frm_dense-scan-order-bad``
flush of every chain, spares included,          ``frm_dense-scan-flush``,               lengths equal to the flop counts, 847 to
measured length against the flop count          ``frm_dense-scan-flush-bad``            893
clock insertion, skew and crossing arrivals     ``frm_dense-clock-measure``             ``clk_core`` 252.3 ps and 31.3 ps,
                                                                                        ``clk_fab`` 242.8 ps and 13.9 ps,
                                                                                        crossing pairs within 20.5 ps (SS)
hold buffers by class at SS, TT and FF, with    ``frm_dense-hold-report``,              379.27 um2, 3.72%, crossing 0.06 um2,
the multicycle hold's register count            ``frm_dense-hold-count-written-bad``    1,295 registers at each corner
cells, SLVT, outline, utilization, chains       ``frm_dense-cell-targets``              SLVT 4.8%, start 60.1%, longest chain 893
floorplan, pins and utilization at 60%          ``frm_dense-check-floorplan``,          pass, 60.1%
                                                ``frm_dense-utilization-bad``
spare clusters, their spread, connections and   ``frm_dense-spare-check``,              72 clusters, 96.6 um2, 0.96%, 69 of 69
each spare flop's tree                          ``frm_dense-spare-check-bad``           allowed grid points, 72 of 72 spare flops
                                                                                        on ungated nets
phase enable copies against the checker         ``frm_dense-phase-copies``              pass, one copy
equivalence of the placed and routed netlists   ``frm_dense-equiv``,                    pass, both
with the RTL                                    ``frm_dense-equiv-final``
hand-off views and their corner check           ``frm_dense-layout-views``              pass
survivor property checks                        ``frm_dense-slice-proof``,              pass
                                                ``frm_dense-mutant-proof``
==============================================  ======================================  ==========================================

The constraints of release 1.1 do not count the registers that their
multicycle hold selects, so the hold run counts the registers named by a
multicycle hold in the constraints as the timer writes them out. Its bad
case cuts the hold of the captured transfers from a copy of the
constraints, and the count must then fall short of the crossing registers.

The spare check traces each spare flop's clock pin back through the
tree's buffers and inverters and fails on a clock gate, and its bad case
moves one spare flop to a clock gate's output net.

The sign-off command passed every check in run ``dense5`` but mutants. The
testbench passed 16 of 16 items, the frozen check found the ports and pin
order equal to those of the routed release 1.1, and the equivalence check
against synthesis decided all 72 spare flops. DRC, LVS, the RTL,
gate-level and coverage checks, crossings, the electrical checks and
static IR drop passed too. The slack in ps is given in the following
table.

=====  ========  ========  ========  ========  ========  ========
Slack  func SS   func TT   func FF   shift SS  shift TT  shift FF
=====  ========  ========  ========  ========  ========  ========
Setup  +14.0     +27.5     +35.5     +833.7    +892.6    +925.2
Hold   +22.5     +19.2     +9.1      +14.9     +19.2     +9.1
=====  ========  ========  ========  ========  ========  ========

The mutant draw catches 25 of 30 against a bar of 26, with the five
survivors of revision 1.1 (3, 9, 12, 24 and 27), and the project's property
checks prove on the derivative's copy of the sources that each changes no
output. The item stands in ``signoff/pending`` as an item of the sign-off
command, so release 1.3 is not signed off.

On the first layout (runs ``dense4`` and ``rel13``) 36 spare flops hung on
gated clock nets, and the equivalence check against synthesis left 15 of
them undecided, all behind the gearbox's entry gates or lane decode's data
gate. With every spare flop on the ungated net of its tree the check
decides all 72 (design review, D9 and D10).

16.7 Build and sign-off
-----------------------

The derivative is built in its own folder, ``build/frm_dense``, by the
following make targets.

================================  ==============================================================
Target                            Action
================================  ==============================================================
``make frm_dense-source``         copies the sources into ``build/frm_dense/src`` and applies the
                                  patches of revision 1.1
``make frm_dense-final``          runs the flow of release 1.0 with ``flow/config_dense.mk`` on
                                  that copy, to GDS
``make frm_dense-regions``        gives the density and units of each region of the placement
``make signoff-frm_dense``        runs the sign-off command with ``signoff/frm_dense.toml`` and
                                  the locked ``signoff/frm_dense.limits.toml``, then the checks
                                  of section 16.6
``make frm_dense-views``          writes the hand-off views and the spare list into
                                  ``build/frm_dense/views``
``make signoff``                  builds and signs off all four levels, with the survivor proofs
                                  of 1.0 and the grade in one lane and those of the derivative in
                                  a third
================================  ==============================================================

The constraints are those of release 1.1, ``constraints/frm_func.sdc`` and
``constraints/frm_shift.sdc``. CI (``make test``) runs the derivative's
placement, its placed floorplan and spare checks with the spares' bad case,
the utilization checks' bad case, its equivalence check and its early
sign-off in the lane of release 1.0's layout.

17. Revision 1.2 on the dense derivative
========================================

Revision 1.2 gives firmware a bus fault for an access that no register
serves and a sticky record of it, ``ACCESS_ERROR``. It changes the AHB-Lite
slave alone and is made as a metal-only change on the routed layout of the
dense derivative, release 1.3, in the level ``frm_dense_eco1``: no cell of
the base layers is added, removed, moved or resized, and the change uses
the derivative's spare cells. The interface specification, section 13,
gives the function and its exact times. The RTL and test changes are
patches in ``eco/rev12/``, which make applies to a copy of the sources
after those of revision 1.1.

17.1 Logic
----------

The change adds three terms to ``frm_ahb`` on ``clk_fab``. An access is
illegal when its word is unmapped (a core-register word that is no
counter) or when it writes any word but ``CONTROL``. An illegal address
phase sends the ready state to the first ERROR state, as a core-register
access during a core reset already does. ``ACCESS_ERROR`` is one flop with
no reset pin, since it is taken from a spare scan flop. Its next state is
the set term, or the old value without the clear, forced to 0 by the fab
reset in gates.

=================  =========================================================
Term               Logic
=================  =========================================================
illegal            unmapped, or ``ahb_hwrite`` and not ``CONTROL``
set                ready or second ERROR state, address phase, illegal
clear              ``CONTROL`` write in its data phase, ``ahb_hwdata[2]``
flag, next state   not fab reset, and set or flag without clear
read data          ``STATUS`` bit 2 the flag; ``ID`` bit 0 is 1
=================  =========================================================

The copy synthesized by the frozen script has 51,162 cells and 13,944
flops, and it is proved equal to its RTL (``make
frm_dense_eco1-equiv-rtl``). Synthesis rebuilds the four state registers'
cones whole, 66 gates against revision 1.1's netlist, so the patch is not
copied from it.

17.2 Patch
----------

The patch script compares the revision 1.2 netlist with the routed
netlist at every register and port, 16,464 endpoints. Six endpoints of
``u_ahb`` change (``state[0]``, ``state[1]``, ``ready_register``,
``error_register``, ``read_data[0]`` and ``read_data[2]``) and one register
is new. Each changed endpoint keeps its old logic, whose output net is an
input of the patch, and the patch adds only the difference: the new next
state of a state register is its old one with the shared set term ORed in
or masked out, and each read data bit gains one term. Internal nets of the
routed layout that agree by value with nets of the new netlist are taken as
inputs, each pairing proved over the named points of the cone. The patch
is then 33 gates of the spare kinds and the flop. The following table
gives the gates by type against the spares near the slave, whose registers
lie at x 236 to 261 um, y 2 to 5 um. The clusters of grid rows 0 and 1,
columns 15 to 17, lie within 30 um of them, and those of row 2 within 38
um.

=========  =====  ====================  ====================  ===========
Type       Patch  Rows 0 and 1          Rows 0 to 2           Left in the
                  (6 clusters)          (9 clusters)          layout
=========  =====  ====================  ====================  ===========
INV        6      12                    18                    138
BUF        1      6                     9                     71
NAND2      9      6                     9                     63
NOR2       8      6                     9                     64
AO22       5      6                     9                     67
AOI22      0      6                     9                     72
OA22       2      6                     9                     70
OAI22      2      6                     9                     70
scan flop  1      0 on ``clk_fab``      2 on ``clk_fab``      71
=========  =====  ====================  ====================  ===========

The nearer six clusters hold too few NAND2 and NOR2 gates, so three NAND2
and two NOR2 gates come from row 2. Six gates take one signal on two pins
(an AO22 as an OR2, an OA22 as an AND2). The flop is ``spare_2_16_flop``
at (240.084, 37.800) um, on the ungated ``clk_fab`` net and at position 94
of chain 15, so the tree and the chains keep their sinks and lengths. Only
its D pin moves, and its QN drives the new logic as well as the scan input
of the next flop. ``ahb_hwdata[2]``, an unread input of the derivative,
has no port buffer, so ``spare_0_17_buffer``, the spare buffer nearest
its pin, becomes one, and the port leaves the unread-input list of the ECO's
sign-off configuration. The patched netlist is proved equal to the revision
1.2 RTL before the layout is touched.

17.3 Layout and timing
----------------------

The used spares lose their tie connections and ``dont_touch``. Each of the
nine clusters touched has its tie net's ``dont_touch`` cleared, its pins
moved and the net routed again with the changed nets, and then set back.
The changed nets are routed incrementally on a copy of the routed
database, and fill is not redone. 70 nets were routed again (33 new, the
nine tie nets and 28 existing nets that the patch taps), the router moved
2 other nets, and it left 0 violations. The following table gives the
sign-off's worst slack in ps of the ECO (run ``eco12a``) beside the
derivative's (run ``dense5``).

==========  ==============  ==============  ==============  ==============
Mode,       Setup, ECO      Setup,          Hold, ECO       Hold,
corner                      derivative                      derivative
==========  ==============  ==============  ==============  ==============
func SS     +13.8           +14.0           +22.3           +22.5
func TT     +27.1           +27.5           +19.2           +19.2
func FF     +36.0           +35.5           +9.1            +9.1
shift SS    +833.7          +833.7          +13.0           +14.9
shift TT    +892.6          +892.6          +17.9           +19.2
shift FF    +925.2          +925.2          +9.1            +9.1
==========  ==============  ==============  ==============  ==============

In the ECO's own timing run (``make frm_dense_eco1-timing``, one corner a
session), the worst new setup path at SS runs from ``ahb_haddr[9]`` to the
D pin of ``state[1]`` with 172.4 ps to spare, and the worst new hold path
at FF from ``spare_2_16_flop`` to its chain successor's scan input with
34.2 ps. No path needed a fix.

17.4 Checks and status
----------------------

The whole sign-off of the level (run ``eco12c``, repeated by the release
run ``rel14`` from a clean checkout) ends SIGNOFF OPEN on the mutant item
alone, with 28 checks passing: placement, grid, size, structure, the
frozen table (base layers, ports, pins, pin order and outline against the
derivative's routed layout, 0 changes), LVS, crossings, equivalence
against the revision 1.2 synthesis, routing, parasitics, macros,
electrical, slack, corners, rtl, exceptions, constrained, clocks, sdc,
power, IR drop, DRC, bench, coverage, gatesim and the goals, with no cell
added, removed, resized or moved and 72 nets rerouted (goal at most 72).
The testbench of revision 1.1 with both patches passes in 12 runs, and the
gate-level check 24 of 24 items. The mutant draw of the copy catches 25 of
30 with the survivors of revision 1.1, none in the new logic, and the
survivor proofs pass on the copy. The derivative's own checks pass on the
ECO's layout, 16 of 16 with their bad cases, and CI runs the copy's bench
and the equivalence of its synthesized netlist. ``make signoff`` signs off
the level after the derivative, and ``make views`` writes its views with
the corner check. The level is release 1.4, not signed off while the
mutant item of the sign-off command stays open (``signoff/pending``).

18. Revision 1.3 on the dense derivative
========================================

Revision 1.3 corrects two faults of revision 1.2 that the requirements do
not allow: a packet that starts in the input cycle in which another
packet overflows at its end was lost although it fitted, and an AHB-Lite
transfer taken while both resets hold, or in its data phase as the fab
reset takes effect, could end with OKAY. It also makes the
RTL's assertions rest in scan shift mode and, after it, until the resets
act. The interface specification,
sections 4, 7.3 and 14, gives the behaviour. The RTL and test changes are
patches in ``eco/rev13/``, which make applies after those of revisions 1.1
and 1.2. The level ``frm_dense_rev13`` lays the copy out afresh from its
RTL with the derivative's flow, floorplan, settings and spare clusters, so
it takes the place of releases 1.3 and 1.4 at the same pins on the same
outline. The metal-only change of release 1.4 and its level
``frm_dense_eco1`` are not built by ``make signoff`` or CI. Their scripts
and configuration stay in the tree and run at commit ``141da85``.

18.1 Logic
----------

The following table gives the changes.

==================  =======================================================
Unit                Change
==================  =======================================================
packer              an overflow at a packet's end takes a runt end's fit
                    and placement (``rewind_end``): the new packet of the
                    group is fitted from the start position and placed there
slave               no reset clears the pending-transfer flag, and both
                    resets take the fab reset's branch, so a held transfer
                    ends with ERROR after the fab reset; while the fab
                    reset lasts, a pending transfer waits with or without a
                    core reset, and a started ERROR completes
assertions          every concurrent assertion is disabled while
                    ``test_mode`` is high, the reset pin of its domain is
                    low or the domain's synchronized reset is high; the
                    top forms ``core_check_rest`` and ``fab_check_rest``
                    from ``test_mode`` and the pins, and the units take
                    them for their checks alone
==================  =======================================================

The packer's change moves only the selects of two multiplexers onto
positions that are summed ahead of the decision (section 11.2, rule 4), so
the write offset keeps its logic depth. The slave's flag has no reset, so
at power-up the AHB-Lite bus in its own reset, with ``ahb_hready`` high and
no transfer, clears it (interface specification, section 7.3). A reset
synchronizer passes its pin on rising edges of its domain's clock, which is
``scan_clk`` in shift mode, so the pins, not the synchronized resets, stop
the checks once both resets are asserted before ``test_mode`` falls, with
any number of ``scan_clk`` edges in between (interface specification,
section 7.3). The synthesized netlist of the assertion change alone is
that of the RTL before it, byte for byte (run ``rest1``). The copy
synthesizes to 51,253 cells and 13,944 flops.

18.2 Layout and timing
----------------------

The flow runs on eight threads to GDS in about 12 minutes. Global routing
of the first layout (run ``rev13a``) ended with 14 tracks over the derated
capacity on 14 gcell edges of M2 and M4 in the corridor above the
descriptor SRAM, and that of the released layout with 3, each with free
tracks left. Detailed routing ended with 0 violations on both. The
following table gives the figures of the released layout (run ``rel15``)
beside those of the derivative in run ``dense5``, with the derivative's
crossing pairs from run ``cross1``.

======================================  ===============  ===============
Figure                                  Derivative       Revision 1.3
======================================  ===============  ===============
Setup slack, func, SS                   +14.0 ps         +19.0 ps
Hold slack, FF                          +9.1 ps          +8.8 ps
``clk_core`` insertion and skew, SS     252.3, 31.3 ps   275.0, 67.8 ps
``clk_fab`` insertion and skew, SS      242.8, 13.9 ps   226.5, 18.2 ps
Crossing pairs apart, SS                20.5 ps          52.1 ps
Hold buffers                            379.27 um2       397.65 um2
                                        3.72%            3.90%
SLVT cells                              4.8%             4.3%
Routed cells                            65,980           65,342
Longest chain                           893 flops        892 flops
Power (E)                               96.3 mW          96.7 mW
Static IR drop (E)                      0.74%            0.70%
======================================  ===============  ===============

The worst setup path at SS is the half-cycle scan path into the phase
sampler, as on the derivative, and the packer's write offset is not among
the worst paths. The tree of ``clk_core`` has more skew than the
derivative's (67.8 against 31.3 ps at SS), within the 80 ps limit, and the
widest pair of crossing registers is 52.1 ps apart.

18.3 Checks and status
----------------------

The level's configuration, ``signoff/frm_dense_rev13.toml``, takes the
locked limits of the derivative and a frozen table that holds ports, pins,
pin order and outline to the derivative's routed layout. Its trial
sign-off (run ``rev13a``) passed every check but mutants and the record,
which only a run with ``--record`` writes. The draw catches 25 of 30, and
its survivors 3, 9, 12, 23 and 26 are the five mutations that survive every
other draw, so the row of the sign-off command in ``signoff/pending``
stands for this level too, and the survivor proofs pass on its copy. The
derivative's own checks pass on the level's layout with their bad cases.
CI runs the copy's model test, the function checks with coverage and
mutants, the reset simulation, the drain of unaligned packets with its bad
case, placement with its floorplan and spare checks, equivalence and the
early sign-off. ``make signoff`` signs off the level after the derivative.

The testbench of revision 1.3 judges the drain rate of section 4.5 on
packets that are not aligned to words (test ``drain_lengths``, in the run
with ``ready``). It fills the buffer to 3,840 segments with packets of 65,
68, 72, 73, 80, 100, 136 and 200 bytes in turn and then of random lengths
from 64 to 136 bytes, and every ready cycle of each drain must take 16
segments until the last two packets. At nine segments a packet most words
hold the ends of two packets and the start of a third, which a read slot
takes whole only with three descriptors prefetched. The full buffers of
the other tests hold 64-byte packets, two to a word. ``make
frm_dense_rev13-drain-lengths`` runs the test in the four-state simulator,
and its bad case, a descriptor fetch that waits for one more place of
prefetch room than a pair needs, must report short ready cycles. The
locked testbenches of releases 1.0 to 1.4 have no such test.
