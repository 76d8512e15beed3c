.. ---------------------------------------------------------------------------
.. interface.rst    Ports, registers and visible behaviour of frm
.. ---------------------------------------------------------------------------

==============================
Sagamore-FRM interface
==============================

1. Overview
===========

``frm_top`` receives Interlaken packet-mode traffic as eight 64-bit blocks per
``clk_core`` cycle, removes idle and control blocks, checks the CRC-24 of every
burst, stores whole packets and delivers the good ones in input order as a
stream of sixteen 64-bit segments per ``clk_fab`` cycle. A 32-bit AHB-Lite
slave gives per-channel statistics. This document states what is seen at the
ports and in the registers. The parameter ``STAT_CHANNELS`` (8 to 24) sets the
number of channels with counters of their own.

2. Ports
========

The block has the ports below. Bit 0 of every bus is the least significant.
Lane ``i`` of the input is ``rx_data[64*i+63:64*i]`` and segment ``s`` of the
output is ``fab_data[64*s+63:64*s]``, with ``fab_empty[3*s+2:3*s]`` and
``fab_chan[8*s+7:8*s]``. Lane 0 and segment 0 are first in time.

=================  ====  =====  ==========  =============================================
Port               Dir   Width  Clock       Function
=================  ====  =====  ==========  =============================================
``clk_core``       in    1                  datapath clock, 1.0 GHz
``clk_fab``        in    1                  fabric clock, 500 MHz, rising edges aligned
                                            with every second ``clk_core`` rising edge
``rst_core_n``     in    1      async       core reset, active low
``rst_fab_n``      in    1      async       fabric reset, active low
``rx_valid``       in    1      clk_core    all eight lanes hold a block
``rx_data``        in    512    clk_core    eight blocks
``rx_ctrl``        in    8      clk_core    lane ``i`` holds a control word
``fab_ready``      in    1      clk_fab     the fabric takes the output word
``fab_valid``      out   16     clk_fab     segment holds packet data
``fab_data``       out   1024   clk_fab     sixteen segments
``fab_sop``        out   16     clk_fab     first segment of a packet
``fab_eop``        out   16     clk_fab     last segment of a packet
``fab_err``        out   16     clk_fab     packet closed by a core reset
``fab_empty``      out   48     clk_fab     unused bytes of a last segment
``fab_chan``       out   128    clk_fab     channel of the segment's packet
``ahb_hsel``       in    1      clk_fab     AHB-Lite slave select
``ahb_haddr``      in    12     clk_fab     byte address
``ahb_htrans``     in    2      clk_fab     transfer type
``ahb_hwrite``     in    1      clk_fab     write
``ahb_hsize``      in    3      clk_fab     not used, every access is a word access
``ahb_hburst``     in    3      clk_fab     not used
``ahb_hprot``      in    4      clk_fab     not used
``ahb_hmastlock``  in    1      clk_fab     not used
``ahb_hready``     in    1      clk_fab     bus ready
``ahb_hwdata``     in    32     clk_fab     write data
``ahb_hrdata``     out   32     clk_fab     read data
``ahb_hreadyout``  out   1      clk_fab     slave ready
``ahb_hresp``      out   1      clk_fab     1 for ERROR
``scan_clk``       in    1                  tester clock in shift, 100 MHz
``test_mode``      in    1      static      0 in functional operation
``scan_en``        in    1      static      0 in functional operation
``scan_in``        in    16     scan_clk    scan chain inputs
``scan_out``       out   16     scan_clk    scan chain outputs, low in functional mode
=================  ====  =====  ==========  =============================================

The pins sit on the south edge in this order from the west end: ``rx_valid``,
then for each lane ``i`` from 0 to 7 ``rx_data`` of that lane and
``rx_ctrl[i]``, then the clocks and resets, then ``fab_ready`` and for each
segment from 0 to 15 its data, ``fab_valid``, ``fab_sop``, ``fab_eop``,
``fab_err``, ``fab_empty`` and ``fab_chan``, then the AHB-Lite ports and the
test ports.

3. Input lanes
==============

3.1 Blocks
----------

In a ``clk_core`` cycle with ``rx_valid`` high the block takes eight blocks.
In a cycle with ``rx_valid`` low it takes none, and the cycle is invisible to
decoding: packets, CRC spans and bursts continue across it. A lane with
``rx_ctrl[i]`` low is a data block. A lane with ``rx_ctrl[i]`` high is a
control word.

3.2 Control words
-----------------

The control word fields follow the burst and idle control words of the
Interlaken Protocol Definition, Revision 1.2. The fields that the block uses
are listed below. Decoding ignores all other bits, bit 63 among them, but
every bit of the word except bits 23:0 enters the CRC.

=========  ===========  ===========================================================
Bits       Field        Meaning
=========  ===========  ===========================================================
62         type         1 burst control word, 0 idle control word
61         sop          start of packet (burst control word only)
60:57      eop_format   ``0000`` no end of packet, ``0001`` end of packet with error,
                        ``1nnn`` end of packet with ``nnn`` valid bytes in the last
                        data block (``000`` means eight), ``0010`` to ``0111`` reserved
39:32      channel      channel of the burst that follows (burst control word only)
23:0       crc24        CRC-24 of the span that this word closes
=========  ===========  ===========================================================

3.3 CRC-24
----------

Every control word closes a span and carries its CRC. The span is the data
blocks taken since the previous control word, whether they are kept or
removed, followed by the control word itself with bits 23:0 taken as zero. After a core reset the first span starts
with the first block taken.

The generator polynomial is x^24 + x^21 + x^20 + x^17 + x^15 + x^11 + x^9 +
x^8 + x^6 + x^5 + x + 1 (``0x328B63``). The register is set to ``0xFFFFFF`` at
the start of each span. Blocks enter in time order, lane 0 first, and each
block enters from bit 63 down to bit 0. For each bit ``b`` the register
shifts left by one and, when ``b`` differs from the bit shifted out of bit 23,
is XORed with ``0x328B63``. After the last bit the register is inverted. The
control word passes when the result equals its bits 23:0, and has a CRC error
otherwise.

The span of an idle control word that follows another control word holds that
word alone.

3.4 Packet state
----------------

A packet is open from its SOP to its end. The control words of a cycle act in
lane order, and each acts in the order CRC, end, start. The rules below give
the result of every control word for each packet state.

===================================  ================================  ===============================================
Word                                 No packet open                    Packet open
===================================  ================================  ===============================================
any control word, CRC error          none                              the open packet is errored
EOP (format ``0001`` or ``1nnn``)    protocol error                    the packet ends; errored for format ``0001``
reserved ``eop_format``              protocol error                    protocol error; the packet ends errored
burst word with SOP                  a packet opens on ``channel``;    the open packet ends errored (protocol error),
                                     errored if this word's CRC fails  then a packet opens as in the left column
burst word without SOP, same         protocol error                    none
channel as the open packet
burst word without SOP, other        protocol error                    protocol error; the packet ends errored and
channel                                                                no packet is open after the word
idle word without EOP                none                              none
data block                           protocol error; the block is      the block belongs to the packet
                                     removed
===================================  ================================  ===============================================

Every control word with a CRC error adds one to ``CRC_ERRORS``, whatever the
packet state. A burst word with both an EOP and an SOP ends the open packet
first and then opens the next one. A burst word with an EOP and no SOP only
ends the packet, and its channel is not checked. The two rows for burst
words without SOP apply only to words without an EOP. A CRC error on a burst word with both an EOP and an SOP marks both packets errored,
since the CRC cannot show whether the closed burst or the word itself was
corrupted. A CRC error on a burst word with SOP marks the new packet errored
for the same reason, so that a corrupted channel field never delivers a
packet to the wrong channel.

The packet length is the number of its data blocks times eight, less the
unused bytes of the last block. A packet that ends errored without a byte
count (EOP with error, a cut-off) counts eight bytes for every block. A packet
of fewer than 64 bytes is a runt. A packet is counted on the channel that its
SOP word gave, even when a CRC error shows that field may be corrupted.

An input cycle is a ``clk_core`` cycle with ``rx_valid`` high. A packet that
opens and closes within one input cycle holds at most seven
data blocks, so it is always a runt. Its data blocks are removed before
compaction, and it is counted in ``RUNT_DROPS`` and in no channel counter.

Every lane that shows a protocol error in the table adds one to
``PROTO_ERRORS``.

4. Packet buffer
================

Each packet that spans more than one input cycle is written to a 32 KB buffer
of 256 words of sixteen segments. Each data block becomes one segment. A
packet ends in one of these ways:

==============================================  ===========================================================
Case                                            Outcome
==============================================  ===========================================================
good packet of 64 bytes or more                 committed, delivered, counted in ``PKTS`` and ``BYTES``
errored packet of 64 bytes or more              committed with its error bit, never delivered, counted in
                                                ``ERRS``
runt, errored or not                            removed from the buffer, counted in ``ERRS``
packet that finds the buffer full               removed from the buffer, counted in ``ERRS`` and
                                                ``OVERFLOW_DROPS``
==============================================  ===========================================================

A packet finds the buffer full when the writer needs a word that the reader
has not yet freed. The rest of that packet is discarded and the part already
stored is removed. The removal frees that part for the packets that follow,
including one whose SOP is in the same input cycle, and the next packet
stored starts at the removed packet's first segment. A packet that starts
while the buffer is full is discarded whole. A stored packet is never
delivered in part, and every delivered packet is the packet that was
received, in full.

The time from the cycle in which an EOP word is in the input register to the
clock edge that commits its descriptor is at most 10 ``clk_core`` cycles. The
largest value seen since the last clear is readable in ``COMMIT_LATENCY``.
The input register is the first register behind the ``rx_`` pins, so an EOP
word driven in the cycle that ends at rising edge ``n`` is in the input
register from edge ``n``, and a descriptor committed at edge ``m`` counts
``m - n`` cycles.

The time is exact. A packet of 64 bytes or more that is not rewound commits
at edge ``n + 6``, or at edge ``n + 7`` when all three of these hold:

- edge ``n`` is a rising ``clk_fab`` edge;
- the packet has a data block in the input cycle of its EOP word, or its last
  data block is in an even segment (``2k``) of its word;
- the buffer is read in the ``clk_core`` cycle that begins at edge ``n + 4``.

The buffer is read only in ``clk_core`` cycles that begin at a rising
``clk_fab`` edge, and only while a committed word that holds a good segment
waits to be read. Words that hold only segments of errored packets are never
read. Each such word takes one of those cycles, whether ``fab_ready`` is high
or low, and is freed then. A packet that ends while no committed good segment
waits to be read therefore commits at ``n + 6``.

The reader reads at most four words ahead of the output (the output register
and three skid words), so with ``fab_ready`` low the block holds the 256 words
of the buffer and four read ahead. While ``fab_ready`` is low, or while
committed good segments have not waited to be read since it rose, whether
the buffer is read in the cycle that begins at edge ``n + 4`` is free, so a
packet that meets the first two conditions then commits at ``n + 6`` or
``n + 7``.

After a core reset the first stored packet starts at segment 0 of a word.
Every committed packet, good or errored, takes one segment for each data
block, and a rewound packet takes none, so the segment of each packet's last
block follows from the traffic.

5. Output stream
================

5.1 Transfers
-------------

An output word is offered when any bit of ``fab_valid`` is high, and is taken
at a rising ``clk_fab`` edge with ``fab_ready`` high. An offered word stays
unchanged until it is taken. ``fab_ready`` may change in any cycle and may be
high while no word is offered.

Segments carry packet data in order: segment 0 before segment 15, and a word
before the next word. A segment with ``fab_valid`` low carries nothing, and
its other outputs have no meaning. Valid segments need not be contiguous.
Segment ``s`` of an output word is segment ``s`` of the buffer word that was
read (section 4), the closing word of a core reset (section 7.1) excepted.
In a valid segment with ``fab_eop`` low, ``fab_empty`` is 0. The unused
bytes of a last segment have no meaning.

5.2 Segment marks
-----------------

Each valid segment carries the marks below.

=============  ================================================================
Output         Meaning in a valid segment
=============  ================================================================
``fab_sop``    the first segment of a packet
``fab_eop``    the last segment of a packet
``fab_empty``  in a last segment, the unused bytes at its low end, 0 to 7
``fab_chan``   the channel of the packet, 0 to 255
``fab_err``    the packet was cut short by a core reset (section 7)
=============  ================================================================

Within a segment the first byte in time is bits 63:56. ``fab_empty`` counts
unused bytes from bit 0 upwards, so a last block with three valid bytes has
``fab_empty`` 5 and its data in bits 63:40.

Every channel from 0 to 255 is delivered. Good packets leave in the order in
which their EOP words arrived, whatever their channels.

5.3 Rate
--------

The block takes eight blocks in every ``clk_core`` cycle with any mix of data,
idle and control words, including back-to-back 64-byte packets. While
``fab_ready`` is high it delivers sixteen valid segments in every ``clk_fab``
cycle for as long as the buffer holds committed good packets whose segments
fill the words. A stored word that holds only segments of errored packets
takes one read cycle of the buffer (section 4), so it may leave one
``clk_fab`` cycle without an output word. A word read before all its
segments were committed (section 8.3) leaves in two output words, so at the
start of a drain the rate holds from the words after it.

6. Registers
============

6.1 Access
----------

The AHB-Lite slave takes single and burst transfers of any ``ahb_htrans``
NONSEQ or SEQ type, and treats every access as a 32-bit word access at the
word address ``ahb_haddr[11:2]``. Reads of an unmapped address, the counter
sets above ``STAT_CHANNELS`` among them, return 0 and
writes to any address but ``CONTROL`` are ignored, both with an OKAY response.
A read of a counter takes wait states and ends within 8 ``clk_fab`` cycles of
its address phase. Other registers respond without wait states. An ERROR
response takes two cycles, as AHB-Lite requires, also where a fab reset
takes effect between them (section 7.2), and ``ahb_hrdata`` is 0 in both. While no data phase of the slave is in progress, ``ahb_hreadyout`` is
high and ``ahb_hresp`` low, except while a fab reset lasts.

6.2 Register map
----------------

The block-wide registers sit at the bottom of the map.

=========  ===================  ====  ============================================================
Offset     Name                 Type  Function
=========  ===================  ====  ============================================================
``0x000``  ``ID``               RO    ``0x46524D01`` (changed in revision 1.1)
``0x004``  ``CONFIG``           RO    bits 7:0 ``STAT_CHANNELS``, other bits read 0
``0x008``  ``CONTROL``          WO    write 1 to bit 0 to clear every counter; reads 0
                                      (bit 1 added in revision 1.1)
``0x00C``  ``STATUS``           RO    bit 0: the core is out of reset; other bits 0
                                      (bit 1 added in revision 1.1)
``0x010``  ``CRC_ERRORS``       CNT   control words with a CRC error
``0x014``  ``PROTO_ERRORS``     CNT   lanes with a protocol error
``0x018``  ``RUNT_DROPS``       CNT   packets that opened and closed within one input cycle
``0x01C``  ``OVERFLOW_DROPS``   CNT   packets removed because the buffer was full
``0x020``  ``COMMIT_LATENCY``   CNT   largest EOP-to-commit time in ``clk_core`` cycles
=========  ===================  ====  ============================================================

Each channel ``c`` below ``STAT_CHANNELS`` has its own set of counters at
offset ``0x100 + 16*c``. The set at ``c = STAT_CHANNELS`` is shared by all
channels from ``STAT_CHANNELS`` to 255.

==========  ============  ====  ======================================================
Offset      Name          Type  Function
==========  ============  ====  ======================================================
``+0x0``    ``PKTS``      CNT   good packets committed
``+0x4``    ``BYTES_LO``  CNT   bits 31:0 of the byte count of those packets
``+0x8``    ``BYTES_HI``  CNT   bits 47:32 of the byte count, as latched (section 8.2)
``+0xC``    ``ERRS``      CNT   packets stored and then dropped
==========  ============  ====  ======================================================

RO is read-only. CNT is a read-only counter that only ``CONTROL`` or a core
reset clears. The table describes revision 1.0, and section 10 gives the
changes of revision 1.1. Every counter but ``COMMIT_LATENCY`` wraps to zero.
``COMMIT_LATENCY`` keeps the largest value.

7. Resets
=========

7.1 Core reset
--------------

``rst_core_n`` is asynchronous and is synchronized inside the block. Its
assertion and release take effect two ``clk_core`` cycles later. A core reset
alone has these effects:

- every block on ``rx_`` is ignored while it lasts;
- the packet state, the buffer, the descriptors and every counter are cleared,
  and every packet stored or in transfer is lost;
- an offered output word stays unchanged until it is taken, and the words
  behind it are discarded;
- a packet that was open on the output, its SOP delivered but not its EOP, is
  closed by one more word whose segment 0 is the only valid segment, with
  ``fab_eop`` and ``fab_err`` high, ``fab_chan`` the packet's channel,
  ``fab_empty`` 0 and data 0;
- AHB-Lite accesses to ``0x010`` and above end with an ERROR response, and
  ``STATUS`` bit 0 reads 0;
- the fabric side keeps running.

The input register takes blocks from the first cycle after the reset ends.
Data blocks that arrive then without an SOP are protocol errors, so a packet
cut by the reset is never stored.

The AHB-Lite slave sees the core reset through a synchronizer of its own in
the ``clk_fab`` domain, so for the register port the core reset lasts from
two ``clk_fab`` cycles after ``rst_core_n`` falls to two ``clk_fab`` cycles
after it rises. An access whose address phase falls in that window to
``0x010`` or above ends with ERROR, and so does a counter read whose wait
states reach the window. An access in any later cycle, the first
one included, ends with OKAY, and a counter access then takes wait states
until the core answers. ``STATUS`` bit 0 reads 0 in every read sampled in
the window and 1 from the third ``clk_fab`` cycle after it. The reads in the
``clk_fab`` cycle before the window and in the two after it may return
either.

7.2 Fabric reset
----------------

``rst_fab_n`` is asynchronous and is synchronized inside the block. Its
assertion and release take effect two ``clk_fab`` cycles later. A fabric
reset alone has these effects:

- ``fab_valid`` is low while it lasts;
- every packet with a segment read from the buffer and not yet taken at the
  output is lost, and so is the rest of a packet that the output had begun;
  delivery resumes with the first packet of which no segment had been read;
- ``ahb_hreadyout`` and ``ahb_hresp`` are low while it lasts, so a transfer
  whose data phase is in progress when the reset takes effect waits, and so
  does one whose address phase is taken in that time; each such transfer
  ends with the two-cycle ERROR response, with ``ahb_hrdata`` 0, in the first
  two ``clk_fab`` cycles after the reset ends, and a write among them
  changes nothing;
- the core keeps receiving; packets that arrive while the output cannot drain
  fill the buffer and may overflow.

A word may be offered and, unless a transfer waits, a transfer accepted in
the first ``clk_fab`` cycle after the reset ends.

An ERROR response whose first cycle was driven completes in the next cycle,
with ``ahb_hreadyout`` and ``ahb_hresp`` high, even if the fab reset takes
effect between the two. In a fab reset alone that is the only cycle with
either output high, and an address phase taken at its end waits for the
release. For a pin first sampled low at rising ``clk_fab`` edge
``L``, the reset takes effect at edge ``L + 1``, so the outputs see it in
the cycle that begins there. The outcome of a transfer whose address phase
is sampled at edge ``A`` is given in the following table.

=============================================  ===================================
Transfer                                       Outcome
=============================================  ===================================
``A = L`` or earlier, ERROR without wait       two-cycle ERROR ending at ``A + 2``
states
``A = L`` or earlier, OKAY without wait        OKAY at ``A + 1``
states
counter read whose response ends at ``L + 1``  OKAY with its value
or earlier
``A = L + 1``, or a counter read still         waits, then ERROR after the release
waiting at ``L + 1``
address phase taken during the reset           waits, then ERROR after the release
=============================================  ===================================

7.3 Both resets
---------------

At power-up, and after shift mode, both resets must be asserted together for
at least 8 ``clk_fab`` cycles, while both clocks run and the AHB-Lite bus is
held in its own reset, with no transfer and with ``ahb_hready`` driven high
by that reset and not from ``ahb_hreadyout``. After shift mode both resets
are asserted before ``test_mode`` falls. The bus is reset only while
``rst_fab_n`` is asserted. Every output
is then defined: ``fab_valid`` low, ``ahb_hreadyout`` high, ``ahb_hresp`` low
and ``scan_out`` low. A single reset must also last at least 8 ``clk_fab``
cycles.

While the register port sees both resets, the slave holds transfers as in a
fab reset alone (section 7.2). With no transfer waiting, ``ahb_hreadyout`` is
high and ``ahb_hresp`` low, so the slave takes the next address phase. A
transfer taken then, one whose data phase is in progress when the fab reset
takes effect, and one that a fab reset holds when a core reset overlaps it,
waits with ``ahb_hreadyout`` and ``ahb_hresp`` low until the fab reset ends,
whichever reset is released first. The outcome at the edge at which the fab
reset takes effect is that of section 7.2, whether the core reset is seen
before it or takes effect at the same edge. A held transfer ends with the
two-cycle ERROR response, with ``ahb_hrdata`` 0, in the first two ``clk_fab``
cycles after the fab reset ends, so at the third rising ``clk_fab`` edge
after the first one that samples ``rst_fab_n`` high. A write changes nothing.
Because a transfer can wait through both resets, the slave relies on the
bus reset at power-up to start with none.

8. Shared resources
===================

This section gives the outcome wherever two requests meet on one register or
resource, or states that their order is free.

8.1 Counter update and AHB-Lite access
--------------------------------------

The counters live in the ``clk_core`` domain. A read takes its value in one
``clk_core`` cycle within the wait states. An update in that cycle may or may
not be included: the order is free. A clear that is written while a counter
read is in its wait states may take effect before or after the read's
sample: the order is free.

Every counter but ``COMMIT_LATENCY`` counts its event at or before
``clk_core`` edge ``n + 6``, where ``n`` is the edge that loads the word that
decides it into the input register (for a packet, its EOP word).
``COMMIT_LATENCY`` takes a packet's time two ``clk_core`` cycles after its
commit. A ``CONTROL`` write with bit 0 set whose address phase is sampled at
``clk_fab`` edge ``W`` clears the counters at ``clk_core`` edge ``W + 5``, as
bit 1 clears ``OVERFLOW`` (section 10.2). An event counted at that edge or
later is kept.

8.2 48-bit byte counters
------------------------

Reading ``BYTES_LO`` of any channel returns bits 31:0 and latches bits 47:32
of the same count into one holding register. Reading ``BYTES_HI`` of any
channel returns that holding register, which a core reset clears and a
``CONTROL`` write leaves. A 48-bit value is therefore read low
word first, then high word, with no other ``BYTES_LO`` read in between. At the
full input rate of 64 GB/s the low word wraps about every 67 ms and the whole
counter about every 73 minutes. A ``PKTS`` counter wraps after about 4.8 s at
the highest packet rate.

8.3 Writer and reader on one word
---------------------------------

A word may hold the end of one packet and the start of the next, and may be
read while it is still being written. The reader delivers only segments of
committed packets. A word read while some of its segments were not yet
committed is read again, and only the segments not delivered before are then
valid. Delivered segments are therefore never repeated, and order is kept.

8.4 Traffic around resets
-------------------------

The first word after a core reset that opens a packet starts normal
operation. Packets whose EOP arrives in the cycles while the reset is taking
effect may or may not be stored: the order of the reset and those packets is
free, but every packet is delivered whole or not at all. The same holds for
output words and AHB-Lite transfers around a fabric reset, apart from the
rules of sections 7.2 and 7.3.

9. Test mode
============

With ``test_mode`` high, ``scan_clk`` drives both clock trees, the
synchronized resets are held inactive, and ``scan_en`` high shifts the 16 scan
chains from ``scan_in`` to ``scan_out``. Functional operation needs
``test_mode`` and ``scan_en`` low, and then ``scan_clk`` and ``scan_in`` are
ignored.

10. Revision 1.1
================

Revision 1.1 adds a sticky overflow flag, ``OVERFLOW``, to ``STATUS``, so
that firmware can see that the buffer has dropped a packet without reading a
counter. Ports, pins and every rule of sections 1 to 9 keep their revision
1.0 behaviour, apart from the registers in the following table.

===========  ===========================  ===========================================
Register     Revision 1.0                 Revision 1.1
===========  ===========================  ===========================================
``ID``       ``0x46524D01``               ``0x46524D02``
``CONTROL``  bit 0: write 1 to clear      bit 0: write 1 to clear every counter,
             every counter; reads 0       ``OVERFLOW`` unchanged; bit 1: write 1 to
                                          clear ``OVERFLOW``; both bits may be written
                                          together; reads 0
``STATUS``   bit 0: the core is out of    bit 0 as in revision 1.0; bit 1:
             reset; other bits 0          ``OVERFLOW``; bits 31:2 read 0
===========  ===========================  ===========================================

``STATUS`` still responds without wait states.

10.1 Overflow flag
------------------

Every packet removed because the buffer was full (section 4) sets
``OVERFLOW``, at the clock edge that adds one to ``OVERFLOW_DROPS``, so the
flag follows that counter exactly. An errored packet that runs out of
buffer, and a runt whose blocks in an input cycle before its last do not fit, are
counted there as well and set the flag. Runts, errored packets and CRC
errors that the counter does not count leave the flag as it is. The flag
stays set until a ``CONTROL`` write with bit 1 set or a core reset clears
it.

A packet removed because the buffer was full is counted at ``clk_core`` edge
``n + 6``, where ``n`` is the edge that loads its EOP word into the input
register, as in section 4. This holds for a packet cut off in mid-packet and
for one discarded whole.

10.2 Timing
-----------

In this section times are rising ``clk_core`` edges, and every second one is
a rising ``clk_fab`` edge, at which AHB-Lite address phases are sampled.

- A ``STATUS`` read whose address phase is sampled at ``clk_fab`` edge ``A``
  returns in bit 1 the flag as it stood after ``clk_core`` edge ``A - 2``,
  which is the ``clk_fab`` edge before.
- A drop counted at edge ``E`` sets the flag at ``E``. If ``F`` is the first
  ``clk_fab`` edge at or after ``E``, the read sampled at ``F`` still returns
  the old value, and the read sampled at ``F`` + 1 ``clk_fab`` cycle is the
  first that returns 1.
- A ``CONTROL`` write with bit 1 set whose address phase is sampled at
  ``clk_fab`` edge ``W`` reaches the flag as a pulse of one ``clk_core``
  cycle, the cycle that ends at edge ``W + 5``. The flag is 0 from that edge
  unless a drop is counted at that edge or later. The reads sampled at
  ``W`` + 1, 2 and 3 ``clk_fab`` cycles return the flag as before, and the
  read sampled at ``W`` + 4 ``clk_fab`` cycles is the first that returns
  the clear.

The latencies that follow from these rules are given in the following table.
A drop can be counted on a ``clk_fab`` edge or between two, and the two
cases differ by one ``clk_core`` cycle. A write is always sampled on a
``clk_fab`` edge, so the clear has one latency.

==================================  ==============================  =========================
From                                First STATUS read that shows    Latency
                                    the change
==================================  ==============================  =========================
drop counted at a ``clk_fab`` edge  sampled at ``E + 2``            1 ``clk_fab`` cycle,
``E``                                                               2 ``clk_core`` cycles
drop counted between ``clk_fab``    sampled at ``E + 3``            1.5 ``clk_fab`` cycles,
edges, at ``E``                                                     3 ``clk_core`` cycles
EOP word loaded at ``n``, packet    sampled at ``n + 8`` or         8 or 9 ``clk_core``
removed for overflow                ``n + 9``, whichever is a       cycles
                                    ``clk_fab`` edge
``CONTROL`` write sampled at ``W``  sampled at ``W + 8``            4 ``clk_fab`` cycles,
                                                                    8 ``clk_core`` cycles
==================================  ==============================  =========================

10.3 Drops, clears and resets
-----------------------------

The flag's outcome in the cases where a drop, a clear and a reset meet is
given in the following table. ``W`` is the edge that samples the address
phase of a ``CONTROL`` write with bit 1 set, and edges count ``clk_core``
cycles, so ``W + 8`` is ``W`` + 4 ``clk_fab`` cycles.

==========================================  ==============================================
Case                                        Outcome
==========================================  ==============================================
drop counted at ``W + 4`` or earlier        cleared; reads from ``W + 8`` return 0
drop counted at ``W + 5``, in the cycle     set, because the drop wins; every read returns 1
of the clear pulse
drop counted at ``W + 6``                   set; the flag is 0 only between edges ``W + 5``
                                            and ``W + 6``, and no read returns 0
drop counted at ``W + 7``                   set; the read sampled at ``W + 8`` returns 0,
                                            and reads from ``W + 10`` return 1
``CONTROL`` bit 0 alone                     every counter cleared, ``OVERFLOW`` unchanged
``CONTROL`` bits 0 and 1 together           every counter and ``OVERFLOW`` cleared, each
                                            with its own timing
``CONTROL`` write sampled while the         no effect on ``OVERFLOW`` or on any counter,
register port sees a core reset             the write in the last such cycle included; the
(section 7.1)                               response is OKAY
core reset                                  ``OVERFLOW`` is cleared at the edge at which
                                            the reset takes effect, two ``clk_core``
                                            edges after the first one that sees
                                            ``rst_core_n`` low, and bit 1 reads 0 in every
                                            read sampled after that edge
fab reset alone                             ``OVERFLOW`` unchanged; a drop counted while
                                            the reset lasts sets it, and the first read
                                            after the reset returns it
==========================================  ==============================================

While the core reset lasts, and after it until a new drop is counted,
``STATUS`` bit 1 reads 0. In particular it reads 0 while bit 0 reads 0, in
the first ``clk_fab`` cycle after the register port's reset ends, and when
bit 0 reads 1 again. Packets lost to the reset do not set the flag. A read
sampled at the edge at which the reset takes effect, or earlier, still
returns the flag as section 10.2 gives. During a fab reset no transfer is
accepted (section 7.2), and a read in the first ``clk_fab`` cycle after it
returns the flag with no wait states.

11. The 1,100 MHz grade
=======================

The 1,100 MHz grade of the block runs ``clk_core`` at 1.1 GHz and
``clk_fab`` at 550 MHz, with the same alignment of their rising edges.
Everything seen at its ports and in its registers is that of revision 1.1.
The ports, the register map, ``ID`` (``0x46524D02``) and every rule of
sections 1 to 10 hold as they stand for revision 1.1 (section 14), so
firmware cannot tell the grade from revision 1.1 by its ID. Every rule that counts cycles keeps its count, and
``scan_clk`` stays at 100 MHz. The rates of section 5.3 keep their counts,
eight blocks per ``clk_core`` cycle and sixteen segments per ``clk_fab``
cycle, which is 563 Gb/s at each port against 512 Gb/s.

11.1 Times
----------

The times that follow from those counts are shorter on the grade. The
following table gives each time of this document for revision 1.1 and for
the grade, from the count in the section named.

===============================================  ===================  =============  ==============
Time                                             Count                Revision 1.1   Grade
===============================================  ===================  =============  ==============
``clk_core`` period                              1 ``clk_core``       1.0 ns         0.909 ns
``clk_fab`` period                               1 ``clk_fab``        2.0 ns         1.818 ns
EOP word to commit, limit (section 4)            10 ``clk_core``      10 ns          9.09 ns
EOP word to commit, exact (section 4)            6 or 7 ``clk_core``  6 or 7 ns      5.45 or 6.36 ns
counter read, longest (section 6.1)              8 ``clk_fab``        16 ns          14.5 ns
ERROR response (section 6.1)                     2 ``clk_fab``        4 ns           3.64 ns
core reset taking effect (section 7.1)           2 ``clk_core``       2 ns           1.82 ns
core reset at the register port, fabric reset    2 ``clk_fab``        4 ns           3.64 ns
taking effect (sections 7.1 and 7.2)
shortest reset (section 7.3)                     8 ``clk_fab``        16 ns          14.5 ns
drop counted at a ``clk_fab`` edge to the first  1 ``clk_fab``        2 ns           1.82 ns
``STATUS`` read that shows it (section 10.2)
drop counted between ``clk_fab`` edges to that   3 ``clk_core``       3 ns           2.73 ns
read
EOP word of a packet removed for overflow to     8 or 9 ``clk_core``  8 or 9 ns      7.27 or 8.18 ns
that read
``CONTROL`` write to the first ``STATUS`` read   4 ``clk_fab``        8 ns           7.27 ns
that shows the clear
===============================================  ===================  =============  ==============

11.2 Counter wraps
------------------

Under the same traffic a counter takes the same number of counts per
``clk_core`` cycle, so on the grade it wraps after 1.0 / 1.1 of its time in
revision 1.1. Firmware that reads a counter at a fixed interval to catch its
wraps must use the grade's time. The following table gives the wrap times
at the rates of section 8.2, and for the error counters at the packet rate
of ``PKTS`` and at eight counts per cycle. The full input rate takes every
block as data, 64 bytes per ``clk_core`` cycle.

======================  ==========================================  =============  =========
Counter                 Rate                                        Revision 1.1   Grade
======================  ==========================================  =============  =========
``PKTS``                back-to-back 64-byte packets, 8 in every 9  4.83 s         4.39 s
                        ``clk_core`` cycles
``ERRS``                back-to-back errored 64-byte packets        4.83 s         4.39 s
``BYTES_LO``            full input rate, 64 GB/s on revision 1.1    67.1 ms        61.0 ms
                        and 70.4 GB/s on the grade
48-bit byte count       full input rate                             73.3 minutes   66.6 minutes
``CRC_ERRORS``,         eight counts in every ``clk_core`` cycle,   537 ms         488 ms
``PROTO_ERRORS``        one for each lane
======================  ==========================================  =============  =========

Each time is 2^32 or 2^48 counts divided by the count rate. For ``PKTS``
on the grade this is 2^32 / (8/9 x 1.1 x 10^9 per s) = 4.39 s, so firmware
that reads it every 4.5 s misses a wrap on the grade but not on revision
1.1.

12. The dense derivative
========================

The dense derivative is revision 1.1 built again on a smaller outline for
a bridge with a smaller port slot. Its function and its times are those of
revision 1.1, at the clocks of sections 1 to 10 (``clk_core`` 1.0 GHz,
``clk_fab`` 500 MHz, ``scan_clk`` 100 MHz). The ports, the pin order, the
register map, ``ID`` (``0x46524D02``) and every rule and time of sections
1 to 10 hold as they stand for revision 1.1 (section 14), so firmware
cannot tell the derivative from revision 1.1. Only the outline and the pin positions differ, and the
integration notes, section 12, give them.

The derivative carries spare cells for later metal-only changes. Their
flops sit in the scan chains, so a chain of the derivative holds more flops
than the same chain of revision 1.1, and the chains' lengths are given in
the integration notes. In functional mode the spare cells have no effect
at the ports or in the registers.

13. Revision 1.2
================

Revision 1.2 gives firmware a bus fault for an access that no register
serves, and a sticky record of it, ``ACCESS_ERROR``, so that a driver fault
is seen when it is made. It changes the AHB-Lite slave alone. Ports, pins
and every rule of sections 1 to 10 keep their revision 1.1 behaviour, apart
from the registers and responses in the following table.

=================  ===================================  ============================================
Register or case   Revision 1.1                         Revision 1.2
=================  ===================================  ============================================
``ID``             ``0x46524D02``                       ``0x46524D03``
illegal access     OKAY; a write is ignored and a read  two-cycle ERROR response; a write changes
                   returns 0                            nothing and a read returns no data (0)
``CONTROL``        bits 0 and 1 as in section 10;       bit 2: write 1 to clear ``ACCESS_ERROR``;
                   reads 0                              bits 0 and 1 as in revision 1.1; any
                                                        combination may be written together; reads
                                                        0 with OKAY
``STATUS``         bits 0 and 1; bits 31:2 read 0       bit 2: ``ACCESS_ERROR``; bits 0 and 1 as in
                                                        revision 1.1; bits 31:3 read 0
=================  ===================================  ============================================

13.1 Illegal accesses
---------------------

An access is a transfer of ``ahb_htrans`` NONSEQ or SEQ with ``ahb_hsel``
high, taken in an address phase with ``ahb_hready`` high. It is illegal in
the following cases. The offsets in parentheses are those of the released
block, whose ``STAT_CHANNELS`` is 8.

===========================================  ======================  ============
Word address ``ahb_haddr[11:2]`` as a byte   Register                Illegal
offset
===========================================  ======================  ============
``0x000``, ``0x004``, ``0x00C``              ``ID``, ``CONFIG``,     write
                                             ``STATUS``
``0x008``                                    ``CONTROL``             never
``0x010`` to ``0x020``                       block counters          write
``0x024`` to ``0x0FC``                       unmapped                read, write
``0x100`` to ``0x100 + 16*STAT_CHANNELS +    counter sets 0 to       write
0xC`` (``0x100`` to ``0x18C``)               ``STAT_CHANNELS``
``0x100 + 16*(STAT_CHANNELS + 1)`` to        unmapped                read, write
``0xFFC`` (``0x190`` to ``0xFFC``)
===========================================  ======================  ============

An illegal access ends with the two-cycle ERROR response of AHB-Lite:
``ahb_hreadyout`` low and ``ahb_hresp`` high in the first cycle of its data
phase, both high in the second. The master may cancel the transfer that
follows. ``ahb_hrdata`` is 0 in both cycles. A legal access responds as in
revision 1.1.

13.2 Access error flag
----------------------

Every illegal access whose address phase the slave takes outside a fab
reset sets ``ACCESS_ERROR``, also while the register port sees a core
reset. The flag stays set until a ``CONTROL`` write with bit 2 set or a fab
reset clears it. A core reset alone leaves it, and ``STATUS`` bit 2 reads it
while the core is in reset. A ``CONTROL`` write with bit 2 set clears it
also during a core reset. Bits 0 and 1 of the same write act as section 10
gives, so bit 2 alone leaves every counter and ``OVERFLOW`` unchanged.

In this section times are rising ``clk_fab`` edges. A ``STATUS`` read whose
address phase is sampled at edge ``R`` returns in bit 2 the flag as it
stood after edge ``R - 1``.

- An illegal access whose address phase is sampled at edge ``A`` sets the
  flag at ``A``. Its ERROR response occupies the cycles that end at
  ``A + 1`` and ``A + 2``, so the next address phase is sampled at
  ``A + 2`` at the earliest. A ``STATUS`` read sampled there is the first
  that returns 1.
- A ``CONTROL`` write with bit 2 set whose address phase is sampled at edge
  ``W`` clears the flag at ``W + 1``, the edge that ends its data phase. A
  read sampled at ``W + 1`` still returns 1, and the read sampled at
  ``W + 2`` is the first that returns 0.
- An illegal access sampled at ``W + 1``, the edge at which the clear takes
  effect, leaves the flag set, so that no error goes unseen.

==========================================  ==============================  ============
From                                        First STATUS read that shows    Latency
                                            the change
==========================================  ==============================  ============
illegal access sampled at ``A``             sampled at ``A + 2``            2 ``clk_fab``
                                                                            cycles
``CONTROL`` write with bit 2 sampled at     sampled at ``W + 2``            2 ``clk_fab``
``W``                                                                       cycles
==========================================  ==============================  ============

13.3 Errors, clears and resets
------------------------------

The flag's outcome where an illegal access, a clear and a reset meet is
given in the following table. The register port sees each reset from the
edge at which it takes effect (sections 7.1 and 7.2).

==============================================  ============================================
Case                                            Outcome
==============================================  ============================================
illegal access sampled at ``W + 1``             set; every read returns 1
illegal access sampled at ``W + 2`` or later    set again at that edge; the reads sampled at
                                                ``W + 2`` up to the access return 0
``CONTROL`` bits 0, 1 and 2 together            counters, ``OVERFLOW`` and ``ACCESS_ERROR``
                                                cleared, each with its own timing
illegal access during a core reset              ERROR response and the flag set; this
                                                includes a write to a counter, which ends in
                                                ERROR as in revision 1.0
counter read during a core reset                ERROR response as in revision 1.0; the flag
                                                is unchanged
``CONTROL`` write with bit 2 during a core      the flag is cleared at ``W + 1``
reset
fab reset alone                                 the flag is 0 from the edge at which the
                                                reset takes effect until the next illegal
                                                access after the release
transfer caught by a fab reset                  ERROR response after the release, as in
                                                section 7.2; the flag is not set
access while both resets are seen               ERROR response with no data once the fab
                                                reset ends, as in section 7.3; the flag is 0
                                                and the access does not set it
transfer caught by a fab reset that a core      ERROR response once the fab reset ends, as in
reset then overlaps                             section 7.3; the flag is not set
first access after either reset alone           served as its class gives, with no wait
                                                state but for a counter read
==============================================  ============================================

In shift mode the slave's flops, the flag's among them, are scan flops of
the ``clk_fab`` chains, and the flag holds no meaning until a fab reset.

14. Revision 1.3
================

Revision 1.3 corrects three cases in which revisions 1.0 to 1.2 fail the
rules of this document. Sections 1 to 13 give revision 1.3. Ports, pins,
registers, ``ID`` (``0x46524D03``) and every other rule and time stay those
of revision 1.2, so firmware sees no other difference. The following table
gives the three cases.

=======================================  ====================================  ==========================================
Case                                     Revisions 1.0 to 1.2                  Revision 1.3
=======================================  ====================================  ==========================================
a packet whose SOP is in the input       discarded whole and counted in        stored from the removed packet's first
cycle in which the open packet finds     ``OVERFLOW_DROPS``, even where it     segment when it fits from there (section
the buffer full at its end               fits once that packet is removed      4); only the removed packet is counted
a transfer taken while both resets are   ends with OKAY and no data, without   waits until the fab reset ends, then
seen, or caught by a fab reset that a    a wait state once both resets reach   ends with the two-cycle ERROR response
core reset then overlaps                 the register port                     (section 7.3)
a transfer in its data phase as the      ends with OKAY where a core reset is  waits and ends with ERROR after the
fab reset takes effect, or an ERROR      seen; without one a started ERROR is  release; a started ERROR completes
whose first cycle was driven             withdrawn into wait states            (section 7.2)
=======================================  ====================================  ==========================================

Because a transfer can wait through both resets, the AHB-Lite bus must be
in its own reset at power-up, driving ``ahb_hready`` high itself, with no
transfer (section 7.3).
