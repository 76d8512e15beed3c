.. ---------------------------------------------------------------------------
.. rel1.rst    Release run of Sagamore-FRM 1.0
.. ---------------------------------------------------------------------------

=====================================
Run rel1: release 1.0, not signed off
=====================================

1. Runs before the release
==========================

Run ``full7`` was ``make signoff`` from a clean checkout of commit
``95093f7``, with the SRAM and sampler clock changes of run ``skew1``, the
whole route after repair and the post-route ECO. Sign-off was open on
mutants alone (25 of 30 caught), and every own check passed but the ECO's
bad case, which stopped when it tried to give the dont_touch scan input
buffer of ``scan_in[9]`` a new threshold. That buffer now lies on the worst
setup path. The bad case leaves dont_touch cells alone since commit
``c07bab4``. Global routing still ended 3 tracks over the derated capacity.

Run ``full8`` was ``make signoff`` in the working tree on commit ``f6f3d11``,
which adds one site of cell padding in global placement (run ``grt2``). It
ended as run ``rel1`` below, whose layout is the same file byte for byte.

2. Release run
==============

The release commit ``d949792`` was cloned into an empty folder with an
empty build folder and an empty home folder, and the following ran there in
turn, each with its own output folder: ``make signoff`` (layout to GDS,
sign-off with ``--record``, every own check with its bad case, the views),
``make views``, ``make model`` and ``signoff run signoff/frm.toml
--release``.

Sign-off ended SIGNOFF OPEN, with mutants its only open item. The lines
that matter are these.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed    (0 violations; 90 of 450 windows)
   PASS  lvs          7 of 7 items passed    (0 shorts, 0 of 67,363 nets open)
   PASS  ir           2 of 2 items passed    (0.55% on VDD)
   OPEN  mutants      1 of 2 items passed    (25 of 30 caught, bar 26; control 18 of 20)
   PASS  goals        5 of 5 items passed    (die 42,201 um2)
   SIGNOFF OPEN frm (not signed off): 27 passed; open: mutants
   setup_slack_ns=0.022064 hold_slack_ns=0.009605 power_mw=97.52 cell_area_um2=10025

``runs/rel1_signoff.txt`` keeps the verdict lines of every check. Sign-off
gave the slack below, in ps.

=========  ========  ========  ========  ========  ========  ========
Slack      func SS   func TT   func FF   shift SS  shift TT  shift FF
=========  ========  ========  ========  ========  ========  ========
Setup      +22.1     +34.8     +41.1     +836.1    +893.9    +925.5
Hold       +30.6     +19.9     +9.6      +15.5     +19.9     +9.6
=========  ========  ========  ========  ========  ========  ========

The own checks all passed, each with its bad case. The clock check gave the
figures below, in ps.

==========================  =====  =====  =====
Figure                      SS     TT     FF
==========================  =====  =====  =====
Insertion clk_core          266.8  204.9  171.7
Insertion clk_fab           239.7  184.1  154.9
Skew clk_core               50.2   37.7   31.8
Skew clk_fab                16.7   14.6   13.8
Crossing arrivals apart     1.8    0.5    1.4
==========================  =====  =====  =====

The hold report split the inserted hold buffers as follows, against the
10% budget of the 10,025 um2 of standard cells.

========  =======  ==========  ============
Class     Buffers  Area (um2)  Of cell area
========  =======  ==========  ============
crossing  0        0.00        0.00%
macro     1,106    68.06       0.68%
scan      1,880    110.09      1.10%
other     2,826    165.82      1.65%
total     5,812    343.97      3.43%
========  =======  ==========  ============

No crossing path needed a hold buffer, since the functional constraints move
the hold check of each transfer back one ``clk_core`` cycle. The worst hold
slack at FF of the paths that start or end at a transfer register was
+27.6 ps in functional and +11.4 ps in shift mode. The post-route ECO found
12 functional and 13 shift-mode ends at FF under its 10 ps hold margin and
padded them. Global routing ended with no track over the derated capacity,
and the router left no violation. The layout has 64,450 standard cells
(51,090 synthesized), 13,938 flops and 4.2% SLVT cells, and fills 55.2% of
the core. All 16 chains shifted in the scan simulation of the final netlist,
and the packer slice property check proved its edit harmless and failed on
its bad case.

3. Worst paths
==============

The worst setup path at SS in functional mode is the half-cycle path from
``scan_in[9]`` into the phase sampler, which leads chain 9 and takes the
falling edge. The input budget counts from the register nearest the mean
arrival, and the sampler's clock lags the mean by two BUFx2 delay steps.

.. code-block:: text

   Startpoint: scan_in[9] (input port clocked by clk_core)
   Endpoint: u_phase.toggle_sample$_DFF_N_ (falling edge-triggered flip-flop clocked by clk_core)
        0.2387 ^ u_compact.cmp_data[505]$_DFF_P_/CLK       reference register
        0.6387 v input external delay                      400 ps budget
        0.6590 v scan_in_buffer_9/Y (BUFx2_ASAP7_75t_SL)
        0.6591 v u_phase.toggle_sample$_DFF_N_/SI
        0.5000   clock clk_core (fall edge)
        0.6903 v clkbuf_leaf_180__015020_/Y (BUFx4_ASAP7_75t_SL)
        0.7135 v falling_clock_delay10766/Y (BUFx2_ASAP7_75t_SL)
        0.7290 v falling_clock_delay15951/Y (BUFx2_ASAP7_75t_SL)
       -0.0300   clock uncertainty
       -0.0179   library setup time
        0.0221   slack (MET)

The path has no logic. A further BUFx2 step would widen it by about 15 ps,
at the cost of as much port skew of ``clk_core`` (30.3 ps of the 50 ps
allowed at SS) and clock skew (50.2 of 80 ps). The next path, from the
statistics event register into the top bit of a packet counter, has
+40.4 ps.

The worst hold path at FF is the same in both modes. It is a scan shift
path between two gearbox flops under different clock gates, whose capture
clock comes 24 ps after the launch clock. Hold repair stops at its 10 ps
margin, and the ECO read +10.1 ps on this path against sign-off's +9.6 ps.
The next ends, in the reader and the gearbox, stand within 0.1 ps of it, so
a wider ECO margin would pad many ends at once. How many was not measured.

.. code-block:: text

   Startpoint: u_gearbox.slice[4].entry[2].held_chan[10]$_DFF_P_ (clk_fab)
   Endpoint: u_gearbox.slice[4].entry[0].held_chan[10]$_DFF_P_ (clk_fab)
        0.1296 ^ ...entry[2].held_chan[10]$_DFF_P_/CLK    behind gate entry[2]
        0.1673 v ...entry[2].held_chan[10]$_DFF_P_/QN
        0.1673 v ...entry[0].held_chan[10]$_DFF_P_/SI     data arrival
        0.1532 ^ ...entry[0].held_chan[10]$_DFF_P_/CLK    behind gate entry[0]
        0.0100   clock uncertainty
       -0.0125   clock reconvergence pessimism
        0.0071   library hold time
        0.0096   slack (MET)                                func and shift, FF

4. Models and release bars
==========================

``make model`` ran the sequence model and the three buffer models to
completion, each with the verdict of no error and every cover reached.

=============================  ============  ==========
Run                            States        Time
=============================  ============  ==========
sequence model                 5,913         0 s
buffer, ready high             566,571       31 s
buffer, ready alternate        2,421,927     79 s
buffer, ready half             1,514,510     73 s
=============================  ============  ==========

``signoff run signoff/frm.toml --release`` on the same build gave the same
figures and failed on mutants alone, since the release bars leave nothing
open and an extra bench does not count there. Its record check found the
17 figures of ``runs/signoff.csv`` as the release run wrote them.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL frm (not signed off): 28 passed; failed: mutants

Release 1.0 therefore goes out from this routed database with the block not
signed off, and the mutants item stays in ``signoff/pending``.

5. Not run
==========

Capture mode was not timed as a mode of its own. The DRC deck ran on 90 of
the die's 450 windows, as sign-off draws them. The SRAMs have only a
typical view, so power, IR drop and every SRAM path are estimates.

