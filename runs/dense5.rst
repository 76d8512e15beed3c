.. ---------------------------------------------------------------------------
.. dense5.rst    Spare flops on the ungated clock nets
.. ---------------------------------------------------------------------------

====================================================================
Run dense5: spare flops on the ungated nets, and the equivalence item
====================================================================

1. Cause
========

The first layout of the derivative (runs ``dense4`` and ``rel13``)
connected each spare flop to the clock net of the nearest scan flop after
global placement. The new tree item of the spare check traced each spare
flop's clock back through the tree on the routed layout of run ``rel13``
and failed.

.. code-block:: text

   FAIL spare/flop_tree: 36 of 72 spare flops on the ungated net of their tree
        (clk_core 36, clk_fab 0; roots u_core_clock_mux.u_mux), behind a clock gate:
        spare_0_14_flop (behind u_stats.channel_set[5].u_gate.u_icg), ... and 32 more

All 14 ``clk_fab`` spare flops sat behind the gearbox's clock gates, so no
free-running ``clk_fab`` spare flop existed. The placement script now
finds the ungated net of each tree by query from its clock port through
the scan clock select, and connects each spare flop there, with the tree
still chosen by the nearest scan flop (commit ``d18165d``).

.. code-block:: text

   [INFO FLW-0999] Spare flops on clk_core join net _015025_: 13 clock gates, 6200 registers.
   [INFO FLW-0999] Spare flops on clk_fab join net _015024_: 32 clock gates, 83 registers.
   [INFO FLW-0993] Spare cells: 72 clusters, 792 cells, 96.6 um2 (1.07 %), flops on clk_core 58 and clk_fab 14.

2. Rebuild, judged at global route
==================================

The flow ran again from placement, on eight threads, in about three
minutes to GDS. The placement is that of run ``dense3`` but for the spare
flops' clock pins, the chains kept 16 with the longest at 893 flops, and
``check_setup`` reported no unclocked register. Global routing left no
overflow after either route, and the region densities and the timing at
the tree stayed near those of run ``dense3``.

===========================================  ===============  ===============
Figure                                       dense3           dense5
===========================================  ===============  ===============
overflow, first route and after repair       0, 0 tracks      0, 0 tracks
channels, density of their rows              42.5 to 44.7%    42.0 to 44.5%
west region, pocket, band                    59.7 to 60.7%    59.5 to 60.6%
tightest global-route area                   121%             122%
setup at SS after the tree                   +19.9 ps         +13.6 ps
setup at SS after global route               +14.7 ps         +12.2 ps
hold at FF after the post-route ECO          +10.1 ps         +10.1 ps
setup at SS after the post-route ECO         +17.2 ps         +14.3 ps
===========================================  ===============  ===============

Detailed routing ended with 0 violations. The post-route ECO found 12
endpoints in functional mode and 18 in shift mode under its 10 ps hold
margin at FF, and added 19 hold buffers for them (13 scan, 5 other and 1
crossing, the last for shift mode), with 0 router violations.

3. Equivalence against synthesis
================================

``signoff run signoff/frm_dense.toml --only equiv`` on the rebuilt layout
passed 6 of 6 items in 52 s, every one of the 72 spare flops decided. The
table compares the 15 spare flops that run ``rel13`` left undecided with a
sample of those it decided, on that run's layout. Every chain neighbour is
a register under its synthesized name, none cloned or merged by synthesis,
and the neighbours of 60 of the 72 spare flops are the same in both
layouts.

==========  ==========  ========================================  ==========================================  ==========================================
Spare       rel13       Clock gate in rel13                       Chain predecessor (its gate)                Chain successor (its gate)
==========  ==========  ========================================  ==========================================  ==========================================
spare_0_4   undecided   gearbox slice 0 entry 1                   slice 0 entry 2 held_data[22] (entry 2)     slice 0 entry 1 held_data[8] (entry 1)
spare_0_7   undecided   gearbox slice 1 entry 2                   slice 1 offer_data[109] (output gate)       slice 1 offer_data[112] (output gate)
spare_0_8   undecided   gearbox slice 2 entry 2                   slice 2 offer_data[48] (output gate)        slice 2 offer_data[52] (output gate)
spare_1_0   undecided   lane decode data gate                     decode in_data[6] (none)                    decode dec_data[13] (data gate)
spare_1_1   undecided   lane decode data gate                     decode dec_data[66] (data gate)             decode dec_data[188] (data gate)
spare_1_3   undecided   lane decode data gate                     compaction held_data[130] (held gate)       decode dec_data[452] (data gate)
spare_1_8   undecided   gearbox slice 2 entry 1                   slice 2 entry 2 held_data[32] (entry 2)     slice 2 entry 0 held_data[34] (entry 0)
spare_1_9   undecided   gearbox slice 3 entry 1                   slice 3 entry 1 held_data[5] (entry 1)      slice 3 entry 2 held_data[5] (entry 2)
spare_2_2   undecided   lane decode data gate                     spare_1_2 (data gate)                       decode dec_data[133] (data gate)
spare_2_11  undecided   gearbox slice 4 entry 0                   slice 4 entry 2 held_data[30] (entry 2)     slice 4 entry 1 held_data[27] (entry 1)
spare_2_12  undecided   gearbox slice 5 entry 0                   slice 5 offer_data[19] (output gate)        slice 5 offer_data[9] (output gate)
spare_2_15  undecided   gearbox slice 6 entry 0                   slice 6 entry 1 held_data[120] (entry 1)    slice 6 entry 0 held_data[77] (entry 0)
spare_2_16  undecided   gearbox slice 7 entry 0                   slice 7 entry 2 held_data[20] (entry 2)     slice 7 entry 0 held_data[21] (entry 0)
spare_3_0   undecided   lane decode data gate                     decode dec_data[59] (data gate)             decode dec_data[303] (data gate)
spare_3_1   undecided   lane decode data gate                     decode dec_data[169] (data gate)            decode dec_data[180] (data gate)
spare_1_2   decided     lane decode data gate                     decode dec_data[142] (data gate)            spare_2_2 (data gate)
spare_0_5   decided     gearbox slice 0 output gate               slice 0 offer_data[82] (output gate)        slice 0 offer_data[72] (output gate)
spare_0_14  decided     statistics set 5                          stats set 4 bytes[14] (set 4)               stats set 3 bytes[14] (set 3)
spare_2_3   decided     compaction stream gate                    compaction held_data[387] (held gate)       compaction held_data[451] (held gate)
spare_4_0   decided     compaction held gate                      compaction held_data[499] (held gate)       compaction held_data[381] (held gate)
spare_0_0   decided     none                                      decode in_data[55] (none)                   decode in_data[59] (none)
spare_2_0   decided     none                                      decode dec_data[317] (data gate)            CRC span_first[11] (none)
==========  ==========  ========================================  ==========================================  ==========================================

By clock gate, the first layout's 72 spare flops fell as follows.

=======================================  ===========  =========
Clock net in rel13                       Undecided    Decided
=======================================  ===========  =========
ungated                                  0            36
gearbox entry gates                      9            0
lane decode data gate                    6            1
gearbox output gates                     0            5
statistics set gates                     0            10
compaction held and stream gates         0            5
=======================================  ===========  =========

Every undecided spare flop was behind a clock gate, of two kinds, and no
spare flop on an ungated net was undecided. Neither the chain neighbours
nor the stitching set the 15 apart, since spare flops with neighbours under
the same gates were decided. The check's point list for run ``rel13``
named only the 15 (``undecided registers spare_R_C_flop``). Why the spare
flops behind the other gates were decided was not found. The cause lay in
the layout, whose fault D9 was, and with no spare flop behind a gate the
check decides all 72, so the pending row ``frm_dense:equiv:registers`` was
removed. The record of run ``dense4``, which put the 15 down to the
chains, was wrong on that point.

4. Sign-off
===========

``make signoff-frm_dense`` on commit ``d18165d`` signed the layout off
with ``--record`` in 23 minutes and then ran every own check. The sign-off
ended SIGNOFF OPEN on the mutant item alone, 28 checks passed, with the
five survivors of revision 1.1 (25 of 30, bar 26) under its ``tool:`` row.
The verdict lines are in ``runs/dense5_signoff.txt``.

=====  ========  ========  ========  ========  ========  ========
Slack  func SS   func TT   func FF   shift SS  shift TT  shift FF
=====  ========  ========  ========  ========  ========  ========
Setup  +14.0     +27.5     +35.5     +833.7    +892.6    +925.2
Hold   +22.5     +19.2     +9.1      +14.9     +19.2     +9.1
=====  ========  ========  ========  ========  ========  ========

The worst setup path is again the scan input of the phase sampler
(``scan_in[9]`` to ``u_phase.toggle_sample``). The static IR drop was 0.74%
on VDD and 0.72% on VSS (E), the worst node now at a clock buffer of the
west channel, and the power in the workload run 96.3 mW at TT (E). DRC 0,
LVS 0 shorts and opens.

=====================================  ==============================================
Own check                              Result
=====================================  ==============================================
clock measure                          SS: ``clk_core`` 252.3 ps insertion, 31.3 ps
                                       skew, ``clk_fab`` 242.8 ps, 13.9 ps, crossing
                                       means 6.7 ps apart; TT: 194.6, 24.6, 187.5,
                                       11.9 ps, crossing 6.5 ps; FF: 163.8, 23.2,
                                       159.4, 12.4 ps, crossing 6.2 ps
hold report                            379.27 um2, 3.72%: crossing 0.06, macro 84.77,
                                       scan 115.95, other 178.49 um2; worst hold
                                       +29.3, +20.0, +10.1 ps (func) and +16.6,
                                       +20.0, +10.1 ps (shift) at SS, TT, FF;
                                       1,295 of 1,295 crossing registers selected
                                       at SS, TT and FF
hold count from written constraints,   fails as required
bad case
cell targets                           SLVT 4.8%, start 60.1%, 16 chains, longest 893
floorplan                              20 of 20 items, 60.1% at a 60% target
spare check                            15 of 15 items, the tree item 72 of 72
spare bad case                         fails on exactly the six items it breaks, the
                                       tree item naming the flop moved to a gated net
scan flush                             16 of 16 chains, each length equal to its flop
                                       count
scan order, scan simulation, reset     pass
simulation, phase enable copies
=====================================  ==============================================

.. image:: frm_dense_route.png

The routed layout is shown above, from ``make frm_dense-route-image``
reduced to 64 colours.
