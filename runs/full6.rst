.. ---------------------------------------------------------------------------
.. full6.rst    Sign-off of the frozen design with the own checks
.. ---------------------------------------------------------------------------

=====================================
Run full6: sign-off open on mutants
=====================================

Run ``full5`` (commit ``b0a53b8``) rebuilt the layout with the port hold
padding of run ``full4``. Sign-off was open on mutants alone, with setup
+9.8 ps and hold +3.3 ps, but the own floorplan check failed: the
descriptor SRAM stood 6.06 um below the core's north edge, over the 6 um of
the plan, since the lowered row left its top on the nearest grid step
below the data SRAMs'. It now takes the first step at or above them, 3.9 um
below the edge.

``make signoff`` on commit ``ce99ff5`` rebuilt the layout from the stage
folder, signed it off with ``--record`` and ran every own check with its
bad case. The verdict was SIGNOFF OPEN, with mutants the only open item,
and every own check passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed   (0 violations; 90 of 450 windows)
   PASS  lvs          7 of 7 items passed   (0 shorts, 0 of 67,027 nets open)
   OPEN  mutants      1 of 2 items passed   (24 of 30 caught, bar 26)
   SIGNOFF OPEN frm (not signed off): 27 passed; open: mutants
   setup_slack_ns=0.022657 hold_slack_ns=0.007367 power_mw=97.758 ir_drop_pct=0.79

Sign-off gave the slack below, in ps.

==========  ========  ========  ========  ========
Slack       func SS   func TT   func FF   shift SS
==========  ========  ========  ========  ========
Setup       +22.7     +40.3     +47.0     +860.5
Hold        +20.4     +15.8     +8.8      +19.5
==========  ========  ========  ========  ========

Hold in shift mode was +15.8 ps at TT and +7.4 ps at FF, the worst of the
run. The own checks gave the clock figures below, in ps, from the routed
database with extracted parasitics.

==========================  ========  ========  ========
Figure                      SS        TT        FF
==========================  ========  ========  ========
Insertion clk_core          282.0     218.0     184.3
Insertion clk_fab           264.8     201.4     167.8
Skew clk_core               76.1      59.4      50.8
Skew clk_fab                17.6      14.4      13.3
Crossing arrivals apart     22.3      15.9      12.0
==========================  ========  ========  ========

Hold buffers took 363.8 um2, 3.63% of the 10,034 um2 of standard cells:
crossing 0, macro 31.0, scan 146.4 and other 186.3 um2. SLVT cells were
2,844 of 64,258 (4.4%). The die is 290.520 x 145.260 um (2.000:1), the
synthesized area fills 50.1% of the core, and the placed cells and macros
55.2%. All 16 chains, the longest of 886 flops, shifted in the scan
simulation of the final netlist. Global routing ended with 5 tracks over
the derated capacity on 5 edges, all with free tracks, and detailed
routing had no violation. The skew of clk_core at SS, 76.1 ps against
80 ps, is the closest figure to its limit.

``make signoff`` was then repeated from a clean checkout of commit
``1e225c8`` with an empty build folder and an empty home folder. It took 27
minutes on 8 threads and gave the same verdict and figures to the last digit
(setup 0.022657 ns, hold 0.007367 ns), and it left ``runs/signoff.csv``
unchanged. Every own check passed again.

Not run here: the protocol models (``make model``, run apart on the
unchanged model sources, all four runs complete in under 90 s).
