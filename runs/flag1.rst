.. ---------------------------------------------------------------------------
.. flag1.rst    Revision 1.1 ECO on the routed 1.0 layout
.. ---------------------------------------------------------------------------

==============================================
Run flag1: overflow flag ECO, first layout
==============================================

Run ``flag1`` took revision 1.1 (interface specification, revision 1.1)
into the routed and filled layout of release 1.0 with ``make eco1-final``,
and signed it off with ``signoff/frm_eco1.toml`` on commit ``925d68d``, at
four threads for the layout steps and eight for sign-off. The 1.0 layout
was that of run ``rel1``: its GDS had SHA-256 digest ``7a87c507ec5e...``
before the ECO work began.

1. Change set
=============

Synthesis of the patched copy gave 51,353 cells against 51,090 for 1.0,
and its netlist differs from the frozen one far beyond the patch: with
registers, clock gates, macros and ports matched by name, 7,649 of the
16,525 endpoints have their logic built differently. The change set script
compares each of them in logic, with ABC's combinational equivalence check,
and a register behind a clock gate only while its gate is open. All but
two were proved equal. The change set is therefore the logic of the five
new registers and of ``u_ahb.read_data[0]`` and ``[1]``, the STATUS and ID
bits of the read data. Of the gates in those cones, 33 are copied from the
patched netlist and 17 of the layout's own gates are used as they stand.

The first two attempts failed, and their causes shaped the script.

* A comparison by Yosys's ``equiv_simple`` over the same endpoints ran
  20 minutes and left 1,504 unproved.
* ABC then found hundreds of packer and counter endpoints different. A
  ``BUFx16f`` buffer had been read as a register, whose output was a free
  input, and the channel counters' data inputs differ while their clock
  gates are shut. Both are handled now, and the check settles in two
  rounds (75 s).

2. Patch
========

``flow/eco_patch.tcl`` read the 1.0 database, removed the fill, made the
edits of the change set and swept the five gates of the old read data
logic that drove nothing. A new register takes the scan flop of the
floorplan's swap, and the new cells start at the mean place of the cells
they connect to and are legalized with every start cell locked. The clock
of each new register is found from the leaf's driver. The tree's buffers
are followed up to the first cell that is not a buffer, which must be the
register's clock root in the patched netlist. Among those leaves the
nearest is taken. Each new register joins the shortest chain of its tree
after its nearest flop. The stage reports no start cell moved or resized,
86 nets routed again and no router or antenna violation.

The clock leaves and chains of the new registers are listed below.

=========================================  ==========  ===========  ========  =====
Register                                   Clock leaf  To driver    Chain     Flops
                                                       (um)
=========================================  ==========  ===========  ========  =====
``u_ahb.stat_flag_clear_fab``              clk_fab     47.7         14        846
``u_stats.xfer_fab_flag_clear``            clk_core    10.5         7         887
``u_stats.flag_clear_core``                clk_core    3.1          6         887
``u_stats.overflow_flag``                  clk_core    2.4          5         887
``u_stats.xfer_core_overflow``             clk_core    13.9         8         887
=========================================  ==========  ===========  ========  =====

The clk_fab flop of the patch sits by the logic of CONTROL bit 1, which
has no clk_fab leaf nearby, so it takes a leaf 47.7 um away and is the
latest clk_fab sink. clk_fab skew at SS rose from 16.7 to 23.5 ps, within
the 80 ps limit (release run ``rel11``; 21.6 ps on the first patch below,
whose flop took a leaf 44.7 um away).

The first sign-off of the patch failed ``electrical/port_buffers``. The
copied logic took ``ahb_haddr[2]``, ``ahb_haddr[3]``, ``ahb_hwrite`` and
``ahb_hwdata[1]`` straight from their ports. The stage now takes an input
port through its port buffer and adds ``eco1_input_ahb_hwdata_1`` for the
port that 1.0 left unread.

3. Timing ECO
=============

The post-route timing ECO of the frozen flow then ran on the patched
layout, in both modes at SS, TT and FF. It found two hold ends at FF under
its 10 ps margin and four slew limits broken by one reused inverter
(``_054601_``) with new loads. It added three hold buffers of class scan,
on the scan paths into the new flops, and gave ``_054601_`` the SLVT
threshold. Its own extraction gave the slack below, in ps.

===========  ==============  ==============  ==============  ==============
Scene        Setup before    Setup after     Hold before     Hold after
===========  ==============  ==============  ==============  ==============
func SS      +23.6           +23.6           +29.6           +31.6
func TT      +35.4           +35.4           +16.4           +20.1
func FF      +41.3           +41.3           +6.6            +10.1
shift SS     +828.4          +828.4          +18.6           +18.6
shift TT     +889.1          +889.1          +16.4           +20.1
shift FF     +922.9          +922.9          +6.6            +10.1
===========  ==============  ==============  ==============  ==============

4. Cells of the ECO
===================

The ECO's cells are listed below: every cell added, removed or resized.
No start cell moved.

.. code-block:: text

   added     u_ahb.stat_flag_clear_fab$_SDFF_PP0_      SDFHx1_ASAP7_75t_R   (219.1, 14.0)
   added     u_stats.xfer_fab_flag_clear$_SDFFE_PP0P_  SDFHx1_ASAP7_75t_R
   added     u_stats.flag_clear_core$_SDFF_PP0_        SDFHx1_ASAP7_75t_R
   added     u_stats.overflow_flag$_SDFF_PP0_          SDFHx1_ASAP7_75t_R
   added     u_stats.xfer_core_overflow$_DFFE_PP_      SDFHx1_ASAP7_75t_R
   added     eco1_* (33 gates copied from the patched netlist)
   added     eco1_input_ahb_hwdata_1                   BUFx2_ASAP7_75t_R
   added     hold_scan_1880, hold_scan_1881, hold_scan_1882  HB1xp67_ASAP7_75t_R
   removed   _056631_ OR4x1, _056649_ AO21x1, _056650_ OA331x1,
             _056651_ INVx1, _056652_ OAI22x1 (old read data bits 0 and 1)
   resized   _054601_  INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_SL

``build/frm_eco1/reports/asap7/frm/base/5_3_patch.txt`` and ``5_4_eco.txt``
give every cell by name, with its place and the slack behind it.

.. image:: frm_eco1.png
   :width: 600

In the picture the new cells are marked in red on the M2 and M3 wires of
the ECO's layout. The copied logic lies between the AHB-Lite pins at the
east end of the south edge and the statistics counters.

5. Sign-off
===========

The sign-off command on ``signoff/frm_eco1.toml`` passed 28 checks. It
failed ``mutants`` (25 of 30 caught, bar 26) and ``record``, because this
run was not recorded. The ``[frozen]`` table held ports, pins, pin order,
outline, placement and clock tree, with the five new clock sinks and the
five removed gates listed under ``except``.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 199 s
           note: placement: frozen.except allows 5 changes
           note: clock_tree: frozen.except allows 5 changes
   PASS  equiv        6 of 6 items passed, 237 s
   PASS  slack        36 of 36 items passed, 211 s
   PASS  goals        7 of 7 items passed, 0 s
   FAIL  mutants      1 of 2 items passed, 1283 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   cells_added=42 cells_removed=5 cells_resized=1 cells_moved=0 nets_rerouted=102

The ECO's targets were met: no start cell moved, and 42 cells were added
against a ceiling of 49 (the 39 cells of the patch and two hold buffers for
each new register). The slack of sign-off on the 1.0 layout (run ``rel1``)
and on the ECO's layout is given below, in ps.

===========  ==========  ==========  ==========  ==========
Scene        Setup 1.0   Setup 1.1   Hold 1.0    Hold 1.1
===========  ==========  ==========  ==========  ==========
func SS      +22.1       +23.0       +30.6       +30.5
func TT      +34.8       +34.8       +19.9       +19.9
func FF      +41.1       +41.1       +9.6        +9.6
shift SS     +836        +836        +15.5       +15.2
shift TT     +894        +894        +19.9       +19.1
shift FF     +926        +926        +9.6        +9.6
===========  ==========  ==========  ==========  ==========

The own checks ran on the first patch, before the port buffer fix: the
scan shift simulation of all 16 chains (longest 887), clock insertion, skew
and balance (clk_core 50.2 ps and clk_fab 21.6 ps of skew at SS), the hold
report (3.43% of cell area, crossing class empty), the cell targets and
the floorplan check passed, and the four-state reset simulation failed
only because the testbench patch did not exist yet. All of them passed on
the final layout in run ``rel11``. The clock check counts 1,295 clk_core
crossing registers against 1,293 in 1.0. The new transfer registers ``u_stats.xfer_core_overflow``
and ``u_stats.xfer_fab_flag_clear`` are among the registers that the
constraints' multicycle hold query finds.

Not run in ``flag1``: the views of the ECO's layout and the release bars.
