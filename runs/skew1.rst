.. ---------------------------------------------------------------------------
.. skew1.rst    Skew of clk_core and the phase sampler
.. ---------------------------------------------------------------------------

============================================
Run skew1: skew of clk_core at the SS corner
============================================

In run ``full6`` the skew of ``clk_core`` at SS was 76.1 ps against the
limit of 80 ps, while the tree builder was asked for 40 ps and ``clk_fab``
ended at 17.6 ps. The own clock check gave these figures, in ps.

.. code-block:: text

   Clock      Sinks  Insertion  Earliest    Latest    Skew     Mean
   clk_core    8873      282.0     184.7     260.7    76.0    221.0
   clk_fab     5074      264.8     228.7     246.4    17.6    238.1

A listing of every clock pin's arrival on the routed layout, with its
driver, showed that two kinds of sink set the figure. Without them the
registers of ``clk_core`` spread from 196.6 to 237.1 ps, 40.5 ps.

* The earliest sinks were the SRAM clock pins, 184.7 to 195.3 ps. Each hangs
  on a buffer of its own one level above the nearest register leaf. For
  SRAMs 2 to 5 that level was two stages up, since the leaf's parent was
  itself a buffer, and those four came 33 to 36 ps before the mean.
* The latest sink was the falling-edge phase sampler
  ``u_phase.toggle_sample``, at 260.7 ps. It leads scan chain 9, and in
  functional mode its scan input from ``scan_in[9]`` has half a
  ``clk_core`` cycle after the port budget of 400 ps. Two BUFx4 delay steps
  before its clock pin had put it 40 ps after the mean. Its path was also
  the worst setup path of the run (+22.7 ps), and it set the port skew of
  ``clk_core`` in sign-off, 42.2 ps against 50 ps.

.. code-block:: text

   Startpoint: scan_in[9] (input port clocked by clk_core)
   Endpoint: u_phase.toggle_sample$_DFF_N_ (falling edge-triggered flip-flop clocked by clk_core)
        0.4000    0.6442 v input external delay
        0.0284    0.6751 v scan_in_buffer_9/Y (BUFx2_ASAP7_75t_R)
        0.0276    0.7229 v falling_clock_delay9695/Y (BUFx4_ASAP7_75t_SL)
        0.0225    0.7454 v falling_clock_delay14262/Y (BUFx4_ASAP7_75t_SL)
                  0.0227   slack (MET)

The three changes of commit ``41f794b`` act on these causes.

1. The scan-input buffers are SLVT. The buffer of ``scan_in[9]`` sits on the
   half-cycle path, and the time it saves is time that the sampler's clock
   need not lag.
2. The sampler is delayed in BUFx2 steps, not BUFx4, to 20 ps after the mean
   at the slow corner.
3. Each SRAM clock buffer is made one size weaker at a time until its pin is
   at most 28 ps before the mean at the slow corner. Weaker buffers also
   slow the SRAM inputs' hold, which the hold repair pads.

The trial run of commits ``41f794b`` and ``7116abc`` gave the figures below
(own clock check and sign-off with ``--only slack,clocks``), in ps.

=============================  =========  =========
Figure                         ``full6``  Trial
=============================  =========  =========
Skew clk_core, SS              76.1       48.1
Skew clk_core, TT              59.4       38.5
Skew clk_core, FF              50.8       34.3
Skew clk_fab, SS               17.6       10.5
Port skew clk_core, SS         42.2       34.8
Setup, func, SS                +22.7      +25.8
Hold, func, FF                 +8.8       +8.4
=============================  =========  =========

The later SRAM clocks cost hold cells at the SRAM inputs. The macro class
of the hold report grew from 31.0 um2 in ``full6`` to 72.1 um2 on the
layout of commit ``3fc20ad``, which adds the post-route ECO, while the
total fell from 363.8 to 348.2 um2.

The sampler's path stays the worst setup path, and its port skew the
largest of ``clk_core``. Both now trade against each other by the size of
one BUFx2 step, about 15 ps.
