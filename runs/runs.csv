run,commit,stage,stat_channels,cells,flops,cell_area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,note
p1,dd1f325,place,16,63984,14842,10363,54.1,0.5,0,,,,first full-size placement; synthesis 56450 cells
p2,9e5f410,place,8,59139,13938,9640,54.2,14.4,0,,,,STAT_CHANNELS set to 8; synthesis 51090 cells
r5,0172e14,route,8,63879,13938,10045,,24.1,0,3.3,234,0,route run 5: sign-off slack and electrical pass; overflow against derated capacity only
full1,d8c0e3f,signoff,8,63879,13938,10045,,24.1,0,3.1,,0,"whole sign-off: timing, LVS, DRC pass; gatesim, power, ir, mutants, record open"
full2,237e48c,signoff,8,64346,13938,10061,55.2,8.8,0,7.8,132,0,gated scan outputs: gatesim power ir pass; electrical fails on scan_in[10]; first own checks all pass
full3,410c150,signoff,8,64440,13938,10050,55.2,18.6,0,1.8,132,0,die 2:1 and scan inputs buffered: open on mutants alone; first record
grt1-a,,global route,8,,,,55,2.9,0,19.5,18,0,16 um SRAM channels
grt1-c,,global route,8,,,,55,13.2,0,11.8,59,0,SRAM row 5 um below the core edge
grt1-f,,global route,8,,,,55,17.1,0,14.4,12,0,16 um channels and M6 at 10%
grt1-b,,global route,8,,,,55,10.2,0,15.2,4,0,16 um channels and routing corridor with soft blockage: taken
full4,1258eaf,signoff,8,,13938,9927,,12.5,0,-4.9,3,0,hold in shift mode at SS misses on 38 lane registers
full5,b0a53b8,signoff,8,64114,13938,10017,55.2,9.8,0,3.3,3,0,port registers padded to 35 ps: open on mutants; descriptor SRAM 6.06 um below the edge
full6,ce99ff5,signoff,8,64258,13938,10034,55.2,22.7,0,7.4,5,0,make signoff: open on mutants alone; every own check passes
eco1,c0e27e4,eco,8,,13938,,,22.9,0,7.4,,0,post-route ECO on the full6 layout: nothing to do and the layout copied unchanged
eco1-bad,c0e27e4,eco,8,,13938,,,5.8,0,7.4,,0,broken copy at setup -97.4 and hold -5.0 ps: 10 cells resized and 18 hold buffers; sign-off slack passes
grt2-a,,global route,8,,,,,4.5,0,,33,0,channel density held to 40% by partial blockages: overflow moved to the channel mouth
grt2-b,,global route,8,,,,,0.6,0,,40,0,channel density held to 30%
grt2-c,,global route,8,,,,,8.3,0,,8,0,40% and a whole route after repair
grt2-d,,global route,8,,,,,13.4,0,,25,0,50% and a whole route after repair
skew1,7116abc,signoff slack,8,,13938,,,25.8,0,8.4,3,0,SLVT scan input buffers and sampler and SRAM clocks set against the mean: clk_core skew 48.1 ps at SS (from 76.1)
grt2-e,,global route,8,,,,,6.1,0,,1,0,whole route after repair and placement density 0.55
grt2-f,b7ac526,global route,8,,,,,13.6,0,,0,0,whole route after repair and one site of padding in global placement: taken
full7,95093f7,signoff,8,64034,13938,10083,55.3,25.8,0,9.4,3,0,clean checkout: open on mutants alone (25 of 30); the ECO bad case stopped on a dont_touch cell
full8,f6f3d11,signoff,8,64450,13938,10025,55.2,22.1,0,9.6,0,0,make signoff: open on mutants alone (25 of 30); every own check passes
rel1,d949792,release,8,64450,13938,10025,55.2,22.1,0,9.6,0,0,clean checkout: make signoff open on mutants alone (25 of 30); every own check passes; make model passes; signoff --release fails on mutants
flag1,925d68d,signoff,8,64487,13943,10029,55.6,23.0,0,9.6,,0,revision 1.1 ECO on the rel1 layout: 42 cells added and 5 removed with none moved; sign-off fails mutants (25 of 30) and the unrecorded record alone
rel11,3de7edb,release,8,64487,13943,10029,55.6,23.0,0,9.6,,0,clean checkout: make signoff open on mutants alone for 1.0 (25 of 30) and for the ECO (25 of 30); every own check passes on both; views and models pass; signoff --release on the ECO fails on mutants alone
enables1,98f6f23,function checks,8,,,,,,,,,,revision 1.1 edits of the new logic with the load-enable checker: the copy without an edit passes all 12 runs and all 16 edits are caught
rebuild1,110abf5,release,8,64487,13943,10029,55.6,23.0,0,9.6,,0,clean checkout on a new machine: both layouts and every sign-off figure as in rel11; open on mutants alone; make model needed the Murphi verifier installed
mutants4,8c1eb8b,function checks,8,,,,,,,,,,"mutant check alone on both releases before and after patience 30: 25 of 30 in both, verdicts and proof limits unchanged; own property checks prove all five survivors change no output (3 and 27 with packer lemmas in 16 and 23 min, 9 in 18 s, 12 in 11 min, 24 in 48 s), each bad case fails"
signoff4,8c1eb8b,release,8,64487,13943,10029,55.6,23.0,0,9.6,,0,"clean checkout: make signoff open on mutants alone for 1.0 (27 pass) and the ECO (28 pass) with every own check including the survivor property checks; views and models pass; --release fails on mutants alone for both; GDS digests as release 1.1; no release 1.2"
gp1,fe90e07,place,8,59450,13943,9714,54.4,43.5,0,,,,"1,100 MHz grade, first placement with the settings of release 1.0: synthesis 51438 cells"
grade1,fe90e07,signoff,8,,13943,10166,,40.9,0,8.8,4,0,"1,100 MHz grade, first route and sign-off: bench, gatesim, coverage and mutants fail on the testbench's edge count at 0.909 ns; constrained fails on the clk_fab chain heads' scan inputs"
grade2,8e7bc02,signoff,8,64946,13943,10173,,43.9,0,9.1,4,0,"1,100 MHz grade with the testbench at 0.908 ns and the scan exception on the sampler alone: open on mutants alone (25 of 30); every own check passes"
rel12,ddde32e,release,8,64946,13943,10173,,43.9,0,9.1,4,0,"clean checkout: make signoff open on mutants alone for 1.0, 1.1 and the 1,100 MHz grade (25 of 30 each) with every own check and survivor proof; views pass; models pass once the Murphi verifier was installed; signoff --release on the grade fails on mutants alone; GDS digests of 1.0 and 1.1 as release 1.1; CI 1149 s; release 1.2"
harness1,6adf7b8,function checks,8,,,,,,,,,,"scan benches on one shift-mode harness: on the layouts of rel12, scan-sim and its bad case (1.0), the shift simulation of 1.1 and of the grade, and the grade's flush with its bad cases give the results of rel12 (492 s)"
dense1,84f526f,place,8,60148,13943,9718,65.1,21.6,0,9.7,14,,"dense derivative, first placement and global route on the 266.220 x 133.110 um outline with the settings of release 1.0, no spares: channels at 54 to 58% of their rows, 8 then 14 tracks over in the channel of SRAMs 2 and 3; stopped before detailed routing"
dense2,84f526f,global route,8,,14015,,,19.9,0,9.9,0,,"dense derivative, seven variants to global route on three threads each, spares placed: two sites of padding 2/4 tracks over, M6 at full capacity 2/1, both 0/2, hard partial blockages fail detailed placement, channel cap at 40% with padding 0/2, channel cap at 40% with M6 at full capacity 0/0 (kept)"
dense3,050b638,route,8,65718,14015,10173,66.5,17.2,0,10.1,0,0,"dense derivative to GDS with the channel cap and M6 at full capacity; partial blockages kept until routing and left out of the DEF; spare tie nets renamed after the sign-off's netlist reader stopped on them; ECO setup +17.2 ps, hold +10.1 ps"
dense4,ab4dcde,signoff,8,65718,14015,10173,66.5,16.8,0,7.9,0,0,"dense derivative sign-off with record: open on mutants (25 of 30, the survivors of 1.1, proved on its sources) and on equivalence against synthesis (15 of 72 chained spare flops undecided; passes with their scan outputs cut in a scratch copy; rtl check and own equivalence of the placed and routed netlists pass); every own check passes"
rel13,228400d,release,8,65718,14015,10173,66.5,16.8,0,7.9,0,0,"clean checkout: make signoff open on mutants alone for 1.0, 1.1 and the grade and on mutants and equivalence against synthesis for the dense derivative, with every own check and survivor proof of all four; views and models pass; signoff --release on the derivative fails on those two items with the record equal; GDS digests of 1.0, 1.1 and 1.2 as rel12; CI 1176 s; not release 1.3"
recheck1,ceff86e,final,8,65718,14015,10173,66.5,,,,0,0,"dense derivative flow from the floorplan after a comment change in its settings: GDS digest b3cce15e... as in rel13"
dense5,d18165d,signoff,8,65980,14015,10197,67.0,14.0,0,9.1,0,0,"dense derivative rebuilt from placement with every spare flop on its tree's ungated net (D9): grt 0/0 overflow, setup at SS +14.0 ps, hold +9.1 ps; equivalence against synthesis decides all 72 spare flops and the pending row is removed (D10); sign-off open on mutants alone; every own check passes"
eco12a,1df181c,eco,8,65980,14015,10197,67.0,13.8,0,9.1,0,0,"revision 1.2 as a metal-only ECO on the derivative: 6 changed endpoints and 1 new register mapped onto 33 spare gates and spare_2_16_flop, proved equal to the 1.2 RTL; 70 nets routed again, 2 other nets moved, 0 router violations, no cell added, removed, resized or moved; layout sign-off checks pass (22), goals open only on the bench figures of a run without the bench"
rel13b,06de059,release,8,65980,14015,10197,67.0,14.0,0,9.1,0,0,"release 1.3 from a clean checkout: make signoff open on mutants alone for all four levels with every own check and survivor proof; views and models pass; signoff --release on the derivative fails on mutants alone, 29 passed, record 19 of 19; GDS digests of 1.0, 1.1 and 1.2 as rel12, derivative 867a1e69... as dense5; CI 1260 s on 06de059 and 1367 s on 7ffc59e, each beside the release run"
eco12b,fbf9843,function,8,,,,,,,,,,"revision 1.2 copy: bench 16 of 16 in 12 runs, coverage, mutants 25 of 30 with the survivors of 1.1 (control 18 of 20), survivor proofs pass on the copy; gate-level check first failed on a stray packet of scan data in run xcheck,access_shift, passes 24 of 24 once the test holds the fabric ready low through shift mode; own checks 16 of 16 on the ECO layout"
eco12c,c2aa109,signoff,8,65980,14015,10197,67.0,13.8,0,9.1,0,0,"whole sign-off of revision 1.2 with the record: open on mutants alone, 28 passed, frozen 5 of 5, goals 8 of 8, nets rerouted 72; setup +13.8 ps, hold +9.1 ps; own checks 16 of 16"
eco12d,81c4364,eco,8,65980,14015,10197,67.0,,,,0,0,"revision 1.2 ECO from a clean checkout on the derivative of rel13b: the mapping first stopped on the spare list's new State column; after the fix (5d791a5) the change set equals eco12a's, GDS digest c6ba0034... as eco12a, own checks 16 of 16, views pass"
rel14,5d791a5,release,8,65980,14015,10197,67.0,13.8,0,9.1,0,0,"release 1.4 from a clean checkout: make signoff open on mutants alone for all five levels with every own check and survivor proof (98 steps); views and models pass; signoff --release on revision 1.2 fails on mutants alone, 29 passed, record 19 of 19; GDS digests of 1.0 to 1.3 as rel13b, 1.4 c6ba0034... as eco12c; CI 899 s on 7a934e3, alone"
rev13a,d6713b7,signoff,8,66209,13944,10240,67.1,8.6,0,8.9,14,0,"revision 1.3 (eco/rev13) laid out afresh on the derivative's floorplan, level frm_dense_rev13; global route 14 tracks over the derated capacity with free tracks, detailed route 0 violations; trial sign-off without --record: 28 passed, mutants 25 of 30 with the five known survivors numbered 3, 9, 12, 23, 26, record needs --record; own checks 18 of 18; survivor proofs pass on the copy"
cross1,623d8a7,check,8,,,,,,,,,,"crossing check by the widest register pair (SS/TT/FF, ps) on layouts rebuilt in the main build: 1.0 30.6/23.3/19.9, 1.1 29.9/22.7/19.4 (GDS b05f4936... as rel11), grade 20.4/18.3/18.2, derivative 20.5/19.1/18.5, 1.4 rebuilt at HEAD with its ECO scripts 20.5/19.1/18.5 (GDS c6ba0034... as eco12c); bad case of one crossing register clocked through two delay cells fails at 171.1 ps with the means 1.9 ps apart"
rel15,b5bea8e,release,8,65342,13944,10195,67.0,19.0,0,8.8,3,0,"release 1.5 from a clean checkout: make signoff open on mutants alone for all five levels with every own check and survivor proof (100 steps, 193 min); views and models pass; signoff --release on revision 1.3 fails on mutants alone, 29 passed, record 19 of 19; GDS digests of 1.0 to 1.3 as rel14, 1.5 d7163ca5...; clk_core skew 67.8 ps, crossing pairs 52.1 ps; CI 2,578 s beside the run"
ci17,e2777d1,ci,8,,,,,,,,,,"CI from a clean clone with empty environment and home, alone: 1,442 s (function lane 808 s, layout lane 813 s, grade lane about 1,440 s with revision 1.3 function checks 1,010 s on six threads); 4 min over the 20-minute aim"
rest1,1c251ec,signoff,8,65342,13944,10195,67.0,19.0,0,8.8,3,0,"revision 1.3 checks rest while the reset pin of their domain is low; synthesized netlist byte-identical to rel15 (SHA-256 285f16b3...), no layout stage ran; make signoff-frm_dense_rev13 open on mutants alone, 28 passed, survivors 3, 9, 12, 23, 26, own checks 18 of 18, survivor proofs 5 of 5; --release fails on mutants alone, 29 passed, record 19 of 19; shift_exit_edges stops the bench run on the earlier checks at its 7th exit and passes after"
ci18,d5d14c8,ci,8,,,,,,,,,,"CI from a clean clone with empty environment and home, alone: 1,307 s, 2 min over the 20-minute aim; revision 1.3 function checks with coverage and mutants 910 s in the grade lane, shift_exit_edges included"
drain1,25bcec7,signoff,8,65342,13944,10195,67.0,19.0,0,8.8,3,0,"revision 1.3 test drain_lengths (run ready): full buffers of packets not aligned to words drain at 16 segments in every ready cycle; fails on a descriptor fetch waiting for one more place of prefetch room (51 to 52 short cycles at 65, 68 and 72 bytes), with its bad case in CI; layout rebuilt on a new machine with the GDS digest of rel15; make signoff-frm_dense_rev13 open on mutants alone, 28 passed, survivors 3, 9, 12, 23, 26, own checks 20 of 20, survivor proofs 5 of 5; --release fails on mutants alone, 29 passed, record 19 of 19"
ci19,840aa00,ci,8,,,,,,,,,,"CI from a clean clone with empty environment and home, alone on a new machine: 2,225 s, 17 min over the 20-minute aim; grade lane with revision 1.3 function checks 1,497 s, of whose bench item 818 s the build of the simulation and 267 s the twelve runs, drain_lengths included; revision 1.1 function checks 901 s"
