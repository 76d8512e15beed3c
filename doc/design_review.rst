.. ---------------------------------------------------------------------------
.. design_review.rst    Review findings and the tests that cover them
.. ---------------------------------------------------------------------------

=============================
Sagamore-FRM design review
=============================

1. Findings
===========

The plan was reviewed against the statement of work by working concrete
cases through it. Each finding below was shown with a failing case, and the
plan was changed. The table gives the case, its severity, the fix and the
test or run that covers it. Test names are runs of the top-level testbench
(``+test=NAME``) unless another check is named.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back 65 or 72-byte packets end in two words; with one write
       address per slot, and two commits in different descriptor words, the
       EOP-to-commit time reached 11 to 14 cycles.
     - high
     - Each data SRAM has its own write row. The descriptor tail is a flop
       queue that the reader sees, and a packet commits in the slot that
       writes its last row.
     - ``mixed`` and ``workload``; the commit-latency assertion in the packer
       on every packet; ``FIGURE eop_commit_cycles_max``
   * - R2
     - 512 stretched one-block runts, each committed with a drop bit, use up
       all descriptor entries in 32 words.
     - high
     - Only packets of 8 or more segments get a descriptor. Runts, short
       cut-offs and overflowing packets are rewound to their first segment.
     - ``errors`` (runt storm with gaps), ``overflow``; buffer pipeline model
   * - R3
     - Data blocks outside a packet (after an EOP, or after a core reset in
       mid-packet) were stored and delivered in front of the next packet.
     - high
     - Lane decode keeps data only while an admitted packet is open.
     - ``errors`` (data outside a packet), ``core_reset``
   * - R4
     - Packets on channels at or above ``STAT_CHANNELS`` were dropped.
     - high
     - Every channel is delivered with its 8-bit number. Channels at or above
       ``STAT_CHANNELS`` share one set of counters.
     - ``channels``
   * - R5
     - The same-edge sample of the clk_fab toggle misses hold at FF, while a
       blanket multicycle hold hides it. A fabric reset stopped the toggle.
     - medium
     - The toggle is sampled on the falling clk_core edge and retimed, and
       takes only the core reset. The multicycle hold is applied by query to
       the enabled crossing registers.
     - ``fab_reset``; sign-off hold report at every corner
   * - R6
     - With fab_ready toggling, a word read after a refused one is lost, or
       reads wait and throughput halves.
     - medium
     - Reads are issued against credits for a skid buffer in the gearbox.
     - ``ready``; ``FIGURE fab_segments_per_cycle`` in ``workload``
   * - R7
     - A 48-bit byte counter read across a carry of its low word is off by
       4 GiB.
     - medium
     - Reading the low word latches the upper bits for the high-word read.
     - ``registers``
   * - R8
     - The hold-buffer estimate counted too few SRAM input pins and assumed
       cells that the platform bars.
     - medium
     - The flow allows HB1xp67 to HB4xp67 for hold repair, and every hold
       buffer is named by its class.
     - hold-buffer report by class at SS, TT and FF

2. Second review
================

A second reading of the plan gave the cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - An SOP word whose channel field is corrupted fails its CRC, but its
       packet opened without an error and was delivered on the wrong channel.
     - high
     - A CRC error on a control word marks both the packet that it closes and
       the packet that it opens as errored.
     - ``errors`` (corrupted channel in SOP and combined words)
   * - S2
     - A runt that lies within one input cycle shares a write offset with its
       neighbors, so rewinding it cannot close the gap.
     - high
     - A packet that opens and closes within one input cycle is removed in
       lane decode and counted in ``RUNT_DROPS``.
     - ``errors`` (in-cycle runts between good packets)
   * - S3
     - After a reset of one domain the reader's credits no longer match the
       skid buffer, so data are lost or the reader stops for good.
     - high
     - Either reset clears the credits and the skid buffer. The gearbox grants
       credits again only once both domains are out of reset. The packets
       lost are stated in the interface specification.
     - ``core_reset``, ``fab_reset``; buffer pipeline model
   * - S4
     - A core reset clears crossing registers on the aligned edge, where the
       multicycle hold removes the hold check.
     - medium
     - Crossing data registers have no reset. Control bits that a reset
       clears keep ordinary hold timing and are left out of the exception.
     - SDC query and its path count; sign-off hold report
   * - S5
     - A fabric reset completes a pending AHB-Lite read as OKAY with false
       data.
     - medium
     - A pending-transfer flag that no reset clears holds the data phase in
       wait states and ends it with ERROR after the fab reset.
     - ``fab_reset``
   * - S6
     - The hold budget omits the input pins, whose registers are clocked one
       insertion delay after the pins.
     - none
     - Port budgets count from the mean clock arrival at the port registers,
       as the sign-off limits state, so the insertion delay is not in the
       input hold path. Port hold buffers are still counted.
     - hold-buffer report by class; sign-off port skew check

3. Bench review
===============

The testbench has the weaknesses below, each shown by a fault that passed its runs.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - B1
     - A commit moved by one cycle passed every run (a tag of slice 3 held
       busy, mutant 16 of the sign-off draw), because the testbench checked
       ``COMMIT_LATENCY`` only against the 10-cycle limit.
     - medium
     - The specification states the exact commit time. The receive model of
       the testbench predicts it for every packet, and each run checks
       ``COMMIT_LATENCY`` against the prediction.
     - ``mixed`` (352 commit timing cases, each end segment and EOP phase,
       with and without reads); every run's ``COMMIT_LATENCY`` check
   * - B2
     - A descriptor fetch that waits for one more place of prefetch room
       than a pair needs (``frm_packer.sv``, line 456, ``>`` for ``>=``)
       passes every run of the testbenches of releases 1.0 to 1.4. The
       full buffers that they drain hold 64-byte packets, two to a word,
       so no word needs a third prefetched descriptor.
     - medium
     - The testbench of revision 1.3 drains full buffers of packets of 65
       to 200 bytes and of random lengths with ``fab_ready`` high, and
       every ready cycle must take 16 segments (specification, section
       18.3). The testbenches of releases 1.0 to 1.4 are locked and keep
       the gap.
     - ``drain_lengths`` (run ``ready`` of revision 1.3), which fails on
       the fault with 51 to 52 short cycles at 65, 68 and 72 bytes; ``make
       frm_dense_rev13-drain-lengths-bad`` (run ``drain1``)

The mutants below survive the testbench. Each is proved by a property check
to change no output from a zero start, so no test through the ports can
catch it. The sign-off command's own proofs do not decide them (run
``mutants4``), so they stay survivors of its draw.

- 3 (slice 7 tags its end segment 15 with the next packet's tag): segment
  14 of the same packet keeps the right tag in the same row until both are
  written, so the commit waits exactly as before. Proved by ``make
  slice-proof`` (``end_tag``) with the packer lemmas and one lemma of its
  own.
- 24 (slice 7 marks segment 15 open for good): ``make slice-proof``
  (``open_flag``, with the real lane decode and compaction and free read
  requests) proves that the edited slice matches the original at its SRAM
  pins, its SOP copy and the commit run in every cycle.
- 27 (slice 5 sets bit 0 of the tag of segment 11): a waiting packet whose
  segment 11 is not yet written is always marked busy by another segment,
  and the backlog of at most 3 waiting packets keeps the wrongly marked tag
  behind the first busy one. Proved by ``make slice-proof`` (``odd_tag``)
  with the packer lemmas and two lemmas of its own.
- 9 (the clock gate of counter set 0 held open): the counters load their own
  value in every cycle without an event, a clear or a reset, so the extra
  edges change nothing. Proved by ``make mutant-proof`` (``gate_open``) on
  ``frm_stats`` with the kit clock gate as a latch and an AND.
- 12 (a padding bit of the descriptor SRAM inverted on write): the reader
  never uses bits 63:56 of a descriptor word. Proved by ``make
  mutant-proof`` (``padding_bit``) on ``frm_packer`` with the descriptor
  SRAM model.
- 99 (control draw; the ``BYTES_HI`` holding register loaded on a ``PKTS``
  read): bits 47:32 of every byte count stay zero until a channel has taken
  4 GiB, about 67 million ``clk_core`` cycles at the full rate.
- 103 (control draw; committed descriptors stay in the tail queue while the
  descriptor SRAM holds pairs): no case that changes the order or timing of
  the output was found, and none was proved impossible.

The packer lemmas are assertions that each tag proof proves along with the
comparison: at most 3 packets wait for their rows, the open tag follows the
waiting ones, every segment not yet written carries a tag between the
oldest waiting one and the open one, and an open segment carries the open
packet's tag. Without them the engine reached no verdict on 3 in an hour.
Each proof has a bad case that gives a counterexample, and the clock-gate
model has one in which a shut gate must change the counters.

4. Status
=========

Every covering test above passed in sign-off run ``rel1``: the twelve
testbench runs on the RTL and on the final netlist, and the hold report by
class at SS, TT and FF in both modes. The buffer and sequence models ran
to completion in ``make model`` in the same run. No finding is open.
In run ``signoff4`` every covering test passed again, with the property
checks of section 3 and their bad cases in ``make signoff``. The covering
test of B2 runs on revision 1.3 alone and passed in its sign-off in run
``drain1``, with its bad case.

5. Review of revision 1.1
=========================

The overflow flag of revision 1.1 changes the architecture, so its plan was
reviewed in the same way, by working concrete cases through it. Each
finding below was shown with a failing case, and the plan was changed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The flag is tied to the nearest clk_core leaf, which lies under the
       clock gate of channel 3's counters. A channel-5 packet is dropped for
       overflow while channel 3 is idle, so the flag gets no edge. On the
       right gate, a core reset with set and clear both low leaves the gate
       shut, and the flag keeps its 1 through the reset.
     - high
     - Each new flop takes the clock net that the patched netlist gives it,
       found by query on the leaf's driver. A gate in front of the flag also
       opens for the core reset. The ECO copies the fan-in cones of every
       changed endpoint, clock-gate enables and output ports included.
     - ``overflow`` (drops placed on channels 5 and 9 with no other traffic,
       with ``STATUS`` read in every cycle); ``core_reset`` (core reset alone
       with the flag set); sign-off run ``rel11`` of the ECO (equivalence of
       the ECO netlist with the patched netlist, and the testbench on its
       netlists)
   * - E2
     - The clear's transfer register holds its 1 for a whole clk_fab period.
       A drop in the first clk_core cycle wins, and the clear in the second
       cycle wipes it.
     - medium
     - The flag's clear is a pulse of one clk_core cycle, as the counter
       clear is, and the interface specification counts that cycle in the
       clear's latency.
     - ``overflow`` (drops counted 4, 5, 6 and 7 clk_core cycles after a
       clear's address phase); the edits ``clear_two_cycles``,
       ``clear_late`` and ``clear_wins`` of ``make eco-flag-mutants``
   * - E3
     - The flag and its clk_fab copy hold 1, and a core reset stops the
       phase, so the phased copy never reloads and ``STATUS`` reads 1
       through the reset and after it until the phase runs again. A reset
       on that register would change it on the clk_fab-aligned edge that the
       multicycle hold no longer checks.
     - medium
     - The copy has no reset and loads only in its phase. ``frm_ahb`` forces
       ``STATUS`` bit 1 to 0 while its clk_fab copy of the core reset is seen
       and until the core is up.
     - ``core_reset`` (``STATUS`` in every clk_fab cycle across a core reset
       alone, released on and between clk_fab edges, and in the first cycle
       after it); ``xcheck`` in the four-state simulator; the edits
       ``status_unmasked`` and ``reset_lost``
   * - E4
     - The plan's first split put about 3 chains on clk_fab, and the nearest
       chain could reach 1,001 flops. The chains of release 1.0 are at most
       886 long, so this does not fail on the released layout.
     - low
     - A new flop joins the shortest chain of its tree. The chain check and
       the shift simulation run on the ECO layout.
     - chain lengths (longest 887 on ``clk_core``, 846 on ``clk_fab``) and
       the scan shift simulation of the ECO layout, run ``rel11``
   * - E5
     - With a read mux between a register and ``ahb_hrdata``, a change set of
       register cones alone keeps the old ID in the ECO netlist.
     - low
     - The change set is the fan-in of every changed endpoint, output ports
       included, as for E1.
     - sign-off run ``rel11`` of the ECO (equivalence of the ECO netlist
       with the patched netlist); the ``ID`` read of every testbench run (edit
       ``id_old``)

The review found the following sound: setup and hold on the new phased
crossing, the hold-buffer area, a fab reset alone, a ``CONTROL`` write
during a core reset, both ``CONTROL`` bits written together, the exact
latencies fixed by ``frm_phase``, and shift mode with the resets held
inactive. The testbench also covers the fab reset alone, the ``CONTROL``
write during a core reset and both bits together, as section 14.4 of the
specification lists.

The mutant draw of the ECO's function sign-off run on the patched copy
catches 25 of 30. The five survivors are mutants 3, 9, 12, 24 and 27 of
section 3, in the same places and with the same proofs, and none lies in
the logic that revision 1.1 adds. The control draw catches 18 of 20, and its
survivors are 99 and 103 of section 3. Each line that the revision adds has
its own edit, which the testbench must catch (``make eco-flag-mutants``).
In run ``rel11`` 14 of the 15 edits were caught. The phased copy loaded in
every ``clk_core`` cycle was not, because it returns the same value at
every read, and only its hold margin differs. The RTL assertion on the
crossing enables checks ``core_phase`` and not this register's own enable,
so it did not catch that edit either, and the edit stood as a listed miss.
The testbench has since gained a checker of the load enables, bound into
``frm_stats`` for the RTL runs of revision 1.1 (``tb/frm_tb_enables.sv``,
specification section 14.4). It fails a run where the flag's clk_fab copy
or the clear's transfer register changes after a ``clk_core`` edge at which
``core_phase`` was low. A 16th edit loads the clear's transfer register in
every cycle out of reset. Run ``enables1`` catches all 16 edits: both
every-cycle edits through that checker, and the clear's edit passes all 12
runs without it. The ECO's layout and its sign-off draw do not change.

6. Review of the 1,100 MHz grade
================================

The 1,100 MHz grade changes the clocks and the implementation of revision
1.1, so its plan was reviewed in the same way, by working concrete cases
through ordinary operation, limits and mode changes, and the budgets. Each
finding below was shown with a failing case, and the plan was changed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - The first plan kept the phase sampler, the one falling-edge flop, off
       the head of its chain. Stitched after a rising-edge flop P of the
       clk_core tree, the sampler takes P's new bit at the falling edge of
       the shift cycle in which P loads it. Both then hold the same bit, the
       chain unloads in one cycle fewer, and P's captured response is lost.
     - medium
     - The sampler stays at the head of chain 9, as in release 1.0. In
       ``func`` the scan inputs carry no function, because ``scan_en`` is
       held at 0, so the setup check from the scan inputs into the sampler
       is removed with that written reason instead of taking the lane
       budget. The equivalence check with ``scan_en`` at 0 proves the
       reason.
     - ``make frm_1100-scan-flush`` (every chain flushed with 0011 and a
       single one, the measured length against the flop count; its bad
       case, the sampler moved behind a rising-edge flop, fails on that
       chain's length); ``make frm_1100-scan-order`` with its bad case;
       ``make frm_1100-scan-sim``; the sign-off check of constrained paths,
       which failed in run ``grade1`` while the exception took every scan
       input; run ``grade2`` (lengths equal to the flop counts, one less on
       chain 9)
   * - G2
     - The phase enable loads about 1,260 launch bits over about 180 um, an
       obvious target for duplication in a stage of about 840 ps. A
       precomputed copy reset to a fixed value starts in the wrong phase when
       the core reset ends in the other half of the clk_fab period, and
       transfers on the aligned edge while timing, which trusts the
       multicycle hold, reports about 909 ps of hold margin. A query that
       follows the original enable net misses the copies' registers, and hold
       repair then adds up to about 240 um2 where the crossing budget is
       zero.
     - medium
     - ``frm_phase``, the crossing registers and their enables are not
       retimed or precomputed. A copy of the enable is loaded from the same
       retimed sampler, and the grade's phase runs check every copy. The
       multicycle hold selects the crossing registers through every register
       named ``core_phase``, and a crossing register that no copy reaches
       stops the constraints with an error. No copy was needed.
     - ``make frm_1100-phase-runs`` (ten core resets released at five
       offsets in each half of the clk_fab period and a fab reset alone,
       with a checker on every listed copy of the enable and on the load of
       every crossing register; its bad case fails after the five resets of
       one half only); ``make frm_1100-hold-report`` with the exception's
       register count at SS, TT and FF and its bad case
       ``frm_1100-hold-count-bad``; run ``grade2`` (1,295 registers, the
       netlist's 1,295 crossing flops, at each corner, and no crossing hold
       buffer)
   * - G3
     - The outline was frozen at 50.15% starting utilization, and the
       floorplan check allows one point. Synthesis for delay at 0.909 ns
       that grows the cells by 5% gives 51.2% and fails the 50% target.
     - low
     - The grade keeps the synthesis settings of release 1.0 at the new
       periods, and synthesis may grow by about 4% (340 um2). Threshold
       swaps cost no area in ASAP7. Sizing and buffering come after the
       start, and a register is duplicated only where a report names it.
     - ``make frm_1100-check-floorplan`` and ``make frm_1100-cell-targets``
       on the grade's first synthesis, runs ``gp1`` and ``grade2``
       (8,078.5 um2, 0.6% over release 1.0, starting utilization 50.3%)
   * - G4
     - Under back-to-back 64-byte packets a 32-bit packet counter wraps
       after 2^32 / (8/9 x 1.1 GHz) = 4.39 s, against 4.83 s in revision
       1.1. Firmware that reads it every 4.5 s misses a wrap on the grade.
     - low
     - The interface specification, section 11, gives the grade's times
       where they differ, the counter wrap times among them.
     - none, a document item

The phase runs' checker takes an explicit list of the enable copies. At
release 1.2 no check held that list to the registers named ``core_phase``.
``make frm_1100-phase-copies`` now elaborates the RTL with the checker's
bind statements and fails on such a register that the list lacks, on a
listed bit that no such register drives, and on a check that cannot run.
Its bad case (``make frm_1100-phase-copies-bad``) adds a second copy
register, drops the original from the list and lists a name that the RTL
lacks, and each of these must fail.

The review found the following sound. The port budgets stay absolute,
because the neighbours' launch and capture times do not scale with this
block's clock, and the block keeps 479 ps on the lanes, 558 ps on
``fab_ready``, 758 ps on the AHB-Lite inputs and 958 ps on the output
stream. SRAM power scaled with the frequency is slightly pessimistic,
since its leakage of 0.13 mW does not scale. The stage budget of about
840 ps, 563 Gb/s at both ports, the full clk_core cycle of setup and hold
at the crossings, about 310 ps each way at the sampler after the tree
offset, uncertainty and OCV, the SRAM's minimum period of 157 ps in the
kit's view and the commit budget of 9 cycles, 8.2 ns, were found sound as
well.

Every covering check above passed in run ``grade2``, and again in the
release run ``rel12`` from a clean checkout, in which the sign-off
command passed every check but mutants. The grade's mutant draw catches 25
of 30, with the five survivors of section 3 (3, 9, 12, 24 and 27) in the
same places. The property checks of section 3 prove them again on the
grade's copy of the sources (``make frm_1100-slice-proof`` and ``make
frm_1100-mutant-proof``), and the item stands as one of the sign-off
command. No finding is open.

7. Review of the dense derivative
=================================

The dense derivative re-implements revision 1.1 on a smaller outline with
spare cells, so its plan was reviewed in the same way, with the outline
and the macro row recomputed from the release's floorplan script (477
rows, core 258.228 x 128.790 um, die 266.220 x 133.110 um, 60.07% at the
first estimate of the synthesized area). Each finding below was shown with
a failing case, and the plan was changed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - The first plan tied the spare flops' inputs and kept them out of the
       chains and the tree. A register clock pin with no clock fails the
       unclocked-register check of placement and of the sign-off's
       constrained check, in CI through the early sign-off too, and a spare
       flop outside the chains fails the every-flop-in-a-chain check and
       leaves a flop that no chain reaches once a metal-only change uses
       it.
     - high
     - Each spare flop is an ordinary scan flop clocked from the clock net
       of the nearest register of its tree, so that it is a tree sink, with
       D tied, and is stitched into that tree's chains by location. The
       chains stay under 1,000 flops.
     - ``check_setup`` on the placed database with the spares, empty in
       the placement checks; ``make frm_dense-scan-flush`` (every chain
       flushed, spares included, the measured length against the flop
       count) and ``make frm_dense-scan-sim``; ``make frm_dense-spare-check``
       (72 of 72 spare flops on 15 chains) with its bad case; the
       floorplan check's every-flop item (14,007 of 14,007 scan flops in
       chains); the sign-off's clock and constrained checks in run
       ``dense4``
   * - D2
     - The packed row spans 225.5 of the 258.2 um core, so the west region
       is 32.7 x 128.8 um, about 4,200 um2. Lane decode, CRC-24,
       compaction, the statistics and the packer control are 3,389 um2
       synthesized and about 4,230 um2 laid out, 89 to 100% of the region
       against a placement density of 0.60. Moving the descriptor SRAM
       east, stacking two SRAMs or widening the channels frees no width.
     - high
     - The west region keeps lane decode, CRC-24 and compaction, the packer
       control goes to the pocket under the descriptor SRAM and the
       statistics to the east end of the band. The specification, section
       16.3, gives the region budget, and a third failed arrangement would
       leave the outline item pending with its best figure.
     - Runs ``dense1`` and ``dense2``: the first placement with the density
       of each region and each channel, its global-route overflow in the
       channel of SRAMs 2 and 3 (14 tracks), and the variants judged at
       global route, of which the channel cap at 40% with M6 at full
       capacity left no overflow; ``make frm_dense-regions``
   * - D3
     - The first plan counted a point of utilization for the spare cells.
       At 1% of the standard-cell area they add about 0.3 point.
     - low
     - Plan corrected.
     - ``make frm_dense-spare-check`` (96.6 um2, 0.96% of the routed
       standard-cell area)
   * - D4
     - The floorplan check allows two points and the cell-target check one,
       and both held the layout to 50%.
     - low
     - Both checks take the derivative's 60%.
     - ``make frm_dense-check-floorplan`` and ``make
       frm_dense-cell-targets`` (60.1%), on the first synthesized netlist
       as well; their bad case, ``make frm_dense-utilization-bad``, which
       holds release 1.0's outline to 60% and must fail in both
   * - D5
     - The first plan gave the west region of release 1.0 as 60 um wide.
       At 16 um channels it is 47 um.
     - low
     - Plan corrected.
     - none, a document item
   * - D6
     - The pairs already stood back to back in release 1.0, 46.5 um
       between pair pin centres against a pair of 50.4 um, and the macro
       placement's comment put the outline at which that begins at about
       276 um rather than about 306 um.
     - low
     - Comment corrected where the derivative's placement is written. The
       change is a comment, and the releases keep their GDS digests.
     - ``make gds-digest`` in the release run ``rel13`` against run
       ``rel12``
   * - D7
     - A spare grid over every row would also fill the corridor and the
       channel rows that were thinned to clear routing.
     - low
     - The query keeps every cluster clear of the corridor, the channels,
       the SRAM halos and every blockage.
     - ``make frm_dense-spare-check`` (no spare cell in the corridor, a
       channel, a halo or a blockage, and every grid point that the rules
       allow taken) with its bad case, a cluster moved into the corridor
   * - D8
     - The first plan left the derivative's equivalence check out of CI.
     - low
     - CI runs it on the derivative's placed netlist, the first with spares.
     - ``make frm_dense-equiv`` in CI and ``make frm_dense-equiv-final`` on
       the routed netlist in the sign-off, both proved equal to the RTL

Every covering check above passed in runs ``dense4`` and ``dense5`` and
again in the release runs ``rel13`` and ``rel13b`` from a clean checkout.

The review found the following sound. The outline lies on the row and site
grid, exactly 2:1, at 35,436 um2. The 1,919 pins stand at 0.1346 um, 0.269
um on each layer (5.6 M5 or 4.2 M7 tracks), and the output pins span
170.0 um. The row fits with 2 um to spare at the east end. Placed
utilization is about 66% (65.2% in run ``dense4``), and the static IR drop
stays well within 3% with a row current about 1.4 times that of release
1.0 (1.24% in run ``dense4``, against the review's estimate of about 0.8%).

A reading of the first layout, that of run ``dense4`` and of the release
run ``rel13``, found one design fault and one gap in the diagnosis of the
equivalence item, each shown with a failing case.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D9
     - Each spare flop took the clock net of the nearest scan flop after
       global placement. Where that flop sits behind a clock gate, the
       spare is a sink of the gated net: it clocks only while that gate's
       enable is on, its state can stay at any value while the gate is
       shut, and a metal-only change could use it only for logic under the
       same enable. 36 of the 72 spare flops were behind clock gates, all
       14 on ``clk_fab`` among them, so revision 1.2 would have found no
       free-running ``clk_fab`` spare flop.
     - high
     - Each spare flop is a sink of the ungated net of its tree, the net
       that drives the tree's clock gates and its ungated registers, found
       by query from the clock port through the scan clock select; the tree
       is still chosen by location (specification, section 16.4).
     - ``make frm_dense-spare-check``, item ``flop_tree``, which traces
       each spare flop's clock back through buffers and inverters: 72 of 72
       on the ungated nets in run ``dense5`` (58 ``clk_core``, 14
       ``clk_fab``), and 36 of 72 behind gates on the layout of run
       ``rel13``; its bad case, ``make frm_dense-spare-check-bad``, moves
       one spare flop to a clock gate's output net and must fail on that
       item, naming the flop
   * - D10
     - The record of run ``dense4`` put the 15 spare flops that the
       equivalence check against synthesis left undecided down to the
       chain stitching, but 57 spare flops stitched the same way were
       decided, so the stitching alone did not explain the 15, and the
       pending row did not say what the command failed on.
     - high
     - The 15 were compared with the 57 by clock net, chain neighbours and
       the check's point list. All 15 were behind clock gates: 9 of the 9
       behind the gearbox's entry gates and 6 of the 7 behind lane
       decode's data gate. None of the 36 on an ungated net was undecided,
       and neither the chain neighbours (every one a register under its
       synthesized name) nor the stitching set the 15 apart. With every
       spare flop on its tree's ungated net (D9) the check decided all 72,
       so the cause lay in the layout, and the pending row was removed.
       Why the 21 spare flops behind the statistics', compaction's and
       gearbox output gates were decided on the first layout was not
       found; no spare flop is behind a gate now.
     - ``signoff run signoff/frm_dense.toml --only equiv`` on the rebuilt
       layout (6 of 6 items) and the whole sign-off of run ``dense5``; the
       table of the 15 and of decided spare flops in ``runs/dense5.rst``

8. Review of revision 1.2
=========================

Revision 1.2, the access errors of the AHB-Lite slave as a metal-only
change on the derivative's routed layout, was reviewed by working cases
through the patch and its sign-off, with the requirements and the plan.
Each finding below was shown with a failing case.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - A1
     - ``ahb_hwdata[2]`` is an unread input of the derivative, so it has no
       port buffer, and the synthesized cones that the patch maps hold
       none. The clear gate would hang on the pin's net, and the sign-off's
       port-buffer item would fail. Revision 1.1 met the same case on bit
       1 with an added buffer, which a metal-only change cannot add.
     - high
     - The spare buffer of the nearest cluster (``spare_0_17_buffer``)
       becomes the port buffer, and the port leaves the unread-input list
       of the ECO's configuration.
     - The sign-off of ``frm_dense_eco1`` (structure and electrical items
       passed in runs ``eco12a`` and ``eco12c``); the spare check's used
       item
   * - A2
     - Each cluster's tie net is ``dont_touch``, so moving a spare pin off
       it stops the script, and once cleared the tie net's routed stub
       stays on the moved pin and shorts the new signal to the tie.
     - low
     - For each touched cluster the tie net's ``dont_touch`` is cleared,
       the pins are moved, the tie net is routed again with the changed
       nets and set back. A change set that names the wrong tie net is
       refused.
     - LVS and DRC of the ECO's sign-off (runs ``eco12a`` and
       ``eco12c``); the nets routed again, counted (70, and 2 other nets
       moved), and the sign-off's goal of at most 72 nets rerouted; ``make
       frm_dense_eco1-spare-patch-bad``; the spare check's used item with
       its bad case
   * - A3
     - The plan's own slack target (the derivative's slack within the
       uncertainty) would accept -2.1 ps of hold at FF in shift mode and
       -43 ps of setup on ``clk_fab``, a relaxed bar.
     - low
     - The locked bar of 0 or more at every endpoint, in both modes at SS,
       TT and FF, and the record gives each worst slack beside the
       derivative's.
     - The sign-off's slack item of ``frm_dense_eco1`` (36 of 36 items in
       run ``eco12c``, each worst slack beside the derivative's in
       ``runs/eco12c.rst``) and ``make frm_dense_eco1-timing``
   * - A4
     - An illegal access caught by a fab reset that a core reset then
       overlaps ends with OKAY, because both resets return the slave to its
       ready state. The plan said every such transfer ends in ERROR.
     - low
     - Both resets hold a transfer as a fab reset alone does, since no reset
       clears the pending-transfer flag. A transfer caught by the fab reset
       or taken while both resets are seen waits until the fab reset ends and
       then ends with the two-cycle ERROR and no data, and the flag is not
       set (interface specification, sections 7.3 and 13.3). With no
       transfer waiting the slave stays ready.
     - The tests ``access_both_resets_wait`` (a read taken in a fab reset,
       then a core reset), ``access_both_resets_held`` (reads and a
       ``CONTROL`` write taken while both resets are held) and
       ``access_both_resets`` (run ``core_reset``); the access checker for
       every transfer taken while both resets are seen; the reference
       model's access error cases

The reader also worked through and found sound: setup on the
AHB-Lite inputs through the spare levels, hold at FF on the new paths from
the 40 ps minimum input delay, the used flop's tree and chain, set and
clear at the same edge, back-to-back and pipelined transfers, an illegal
access during a core reset, and the first access after each reset alone.
The kit's LEFs carry no antenna rules, so antenna repair is not expected on
the changed nets.

The reader counted 9 clusters, 81 gates, within 30 um of the slave. In the
layout 6 clusters lie within 30 um of the slave's registers and 3 more
within 38 um, and the patch took 5 NAND2 and NOR2 gates from those three,
since the nearer six hold 6 of each against 9 NAND2 and 8 NOR2 needed
(run ``eco12a``). Timing was met with them.

9. Review of revision 1.3
=========================

One reader, with the requirements and the plan (specification, section 18,
and the interface specification's rules for resets), worked cases through
revision 1.3 at the edges of the resets and of the buffer. The table gives
the findings.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With a core reset seen, an illegal access or an access to ``0x010``
       sampled at edge A drives its first ERROR cycle, and the fab reset
       takes effect at A+1. The ordinary branch still moves to the second
       ERROR state at that edge, and ``ahb_hresp`` is masked by the fab
       reset, so the access ends with OKAY at A+2. With the fab reset alone
       the ERROR is retracted into wait states and given again after the
       release.
     - high
     - The second cycle of a started ERROR is not masked by the fab reset,
       so it completes at A+2 (interface specification, section 7.2).
     - Test ``access_reset_edge`` (run ``fab_reset``), and the testbench's
       check that a first ERROR cycle is followed by the second, which the
       fab reset does not disable
   * - R2
     - A zero-wait transfer (ID or STATUS read, ``CONTROL`` write) sampled
       at edge E, where both resets take effect, ends with OKAY at E+1,
       because ``ahb_hreadyout`` was masked by a fab reset alone; with the
       fab reset alone it waits and ends with ERROR.
     - low
     - While the fab reset lasts, ``ahb_hreadyout`` is low whenever a
       transfer is pending, with or without a core reset (sections 7.2 and
       7.3).
     - Test ``access_reset_edge``, both resets taking effect together and
       with a core reset already seen
   * - R3
     - The pending-transfer flag has no reset. On a bus that takes
       ``ahb_hready`` from ``ahb_hreadyout``, a flag that starts set holds
       ``ahb_hreadyout`` low through the power-up reset, and after the
       release a master that made no transfer gets an ERROR.
     - high
     - The ports are those of release 1.4, so the condition goes to the
       chip: the bus reset drives ``ahb_hready`` high itself, not from
       ``ahb_hreadyout`` (interface specification, section 7.3; integration
       notes, sections 4 and 14.1).
     - The testbench's bus model, which holds ``ahb_hready`` high through
       the power-up reset and the reset after shift mode, with the access
       checker judging every response after them (runs ``xcheck`` and
       ``shift_after_traffic``). A run that starts from a set flag on a
       point-to-point bus is not made, since the condition rules it out.
   * - R4
     - Leaving shift mode, a reset synchronizer passes its asserted pin
       only on rising ``scan_clk`` edges until ``test_mode`` falls. With the
       resets asserted after ``test_mode`` falls, or before it with fewer
       than two such edges between, the RTL's checks run on the state that
       the shift left for up to two functional edges, the edge of both
       trees as ``test_mode`` falls with ``scan_clk`` high among them,
       before the synchronized resets rise.
     - low
     - After shift mode both resets are asserted before ``test_mode`` falls
       (section 7.3), and the checks of each domain rest while its reset
       pin is low as well as while ``test_mode`` or its synchronized reset
       is high, so no number of ``scan_clk`` edges is needed between.
     - Test ``shift_exit_edges`` (run ``xcheck``), 24 exits from traffic
       with 0, 1 and 2 rising ``scan_clk`` edges between the resets and
       ``test_mode`` falling, with ``scan_clk`` low or high as it falls,
       and test ``shift_after_traffic``
   * - R5
     - A reset of the AHB-Lite bus alone during a counter read drives
       ``ahb_hready`` high, clears the pending flag while the slave waits
       for the core, and the next transfer receives the old read's data.
     - low
     - The bus is reset only while ``rst_fab_n`` is asserted (section 7.3;
       integration notes, section 4). The behaviour dates from revision 1.0.
     - None: the condition rules the case out, and no test makes it

The reader also worked through and found sound: the fit of a packet that
starts in the group of an overflow at its end, which always fits when the
overflowed packet is not a runt; runts in the same group, counted in
``RUNT_DROPS`` with the next packet placed from the overflowed packet's
start; ``OVERFLOW_DROPS``, ``ERRS`` and ``OVERFLOW`` counting only the
overflowed packet; a packet overflowing in mid-packet and one that starts
against a full buffer, which keep their handling; a transfer taken in a
steady reset, for either release order and for an address phase at the
release edge; back-to-back transfers and address phases held in a fab
reset on a bus with several slaves; and every assertion resting while
``test_mode`` is high.
