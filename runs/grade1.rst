.. ---------------------------------------------------------------------------
.. grade1.rst    First layout and sign-off of the 1,100 MHz grade
.. ---------------------------------------------------------------------------

=========================================================
Runs gp1 and grade1: the 1,100 MHz grade from RTL to GDS
=========================================================

1. Placement (gp1)
==================

The revision 1.1 sources were copied with the grade's periods (clk_core
0.909 ns, clk_fab 1.818 ns) and laid out on commit ``fe90e07`` by the flow
of release 1.0, unchanged, in ``build/frm_1100``, on eight threads. The
constraints were the grade's first ones, with the setup check removed on
every scan input. Synthesis gave 51,438 cells and 8,078.5 um2,
0.6% over the 8,031.0 um2 of release 1.0, and the floorplan check gave a
starting utilization of 50.3%. Synthesis, floorplan and placement took
53 s together, with the builds of releases 1.0 and 1.1 running beside them.

The placed layout was timed at SS with ideal clocks, with the scan flops,
the clock gates, the 5% derates and the uncertainties
(``make worst-endpoints``).

.. code-block:: text

   WNS 43.4 ps, TNS 0.0 ps, 0 endpoints below zero

   End unit         Slack  Start unit   Endpoint, from startpoint
   u_packer          43.4  u_compact    u_packer.full_now$_SDFF_PP0_/D, from u_compact.cmp_count[1]$_DFF_P_/QN
   u_crc             46.1  u_decode     u_crc.span_pass[7]$_DFF_P_/D, from u_decode.in_data[8]$_DFF_P_/QN
   u_crc             51.8  u_decode     u_crc.span_pass[6]$_DFF_P_/D, from u_decode.in_data[443]$_DFF_P_/QN
   u_stats           65.0  u_stats      u_stats.channel_set[4].errors[31]$_SDFF_PP0_/D, from u_stats.event_good$_DFF_P_/QN
   u_packer          66.5  u_packer     u_packer.g_slice[7].u_slice.sram_wdata[88]$_DFF_P_/D, from u_packer.broadcast_rebase$_SDFF_PP0_/QN
   u_packer          76.5  u_compact    u_packer.broadcast_place_base[10]$_DFF_P_/D, from u_compact.cmp_end$_DFF_P_/QN
   u_stats           80.4  u_stats      u_stats.channel_set[2].packets[30]$_SDFF_PP0_/D, from u_stats.event_hit[2]$_SDFF_PP0_/QN

The 20 worst endpoints lie in the packer (6), the CRC span checks (7) and
the statistics counters (7). Of the paths that the plan expected to lose
most, fab_ready into the gearbox's load enables kept +101.1 ps, the slice
write data from the broadcast rebase +66.5 ps, and the CRC over 512 bits
+46.1 ps. The scan input of the phase sampler was not timed for setup.
Timing was met with 5.2% SLVT cells, so no threshold, sizing, placement or
RTL change followed.

2. First route (grade1)
=======================

The clock tree, routing, the post-route ECO, fill and GDS ran in 2 minutes
41 s. The tree step read +27.4 ps of setup at the slow corner and +9.9 ps
of hold at the fast one. The post-route ECO read +33.0 ps of setup at SS,
found no setup end under its margin, padded the hold ends under it at FF
and in shift mode (worst -4.0 ps before, +10.0 ps after), and left no
router violation.

3. First sign-off (grade1)
==========================

The sign-off command, run whole on the routed layout without ``--record``
(ended SIGNOFF FAIL, 24 checks passed, in 27 minutes beside the other
builds), passed timing at every
corner (setup +40.9 ps at SS, hold +8.8 ps at FF), DRC, LVS, the frozen
pins and outline of release 1.1 and the electrical checks, and failed on
two causes.

.. code-block:: text

   FAIL  bench        14 of 16 items passed
         fail run/test=overflow: BENCH FAIL 14315000 overflow: overflow drop counted on a rising clk_fab
              edge: STATUS read at clk_core edge 15692 returns 00000001, expected 00000003
         fail run/test=core_reset: BENCH FAIL 20424000 core_reset: core reset on a rising clk_fab edge
              with the overflow flag set: STATUS reads 00000003 at clk_core edge 22374, 17 after
              rst_core_n fell and -5 after it rose
   FAIL  constrained  18 of 19 items passed
         fail crossings/func: clk_core to clk_fab: no bound on the paths to
              u_gearbox.slice[0].offer_chan[8]$_SDFF_PP0_/SI, u_gearbox.slice[0].offer_data[0]$_SDFF_PP0_/SI and 4 more

The testbench makes its clocks with a time precision of 1 ps and gives each
STATUS read the clk_core edge of its time divided by the period. At
0.909 ns the half period of 454.5 ps is rounded, so the edge count drifts by
one edge in about 900 cycles, and the two runs that place drops and resets
on exact edges fail after about 15,000 cycles. Coverage, mutants and the
gate-level runs stopped on the same two runs. The design is not at fault.

The setup exception on every scan input also removed the only bound of the
clk_fab chain heads' scan inputs, which the constraints time on clk_core.

The record check failed as well, because ``runs/signoff.csv`` had no row of
the grade yet; the run was made without ``--record``.

4. Outcome
==========

Both causes were fixed in run ``grade2``: the grade's testbench period and
an exception on the phase sampler alone.
