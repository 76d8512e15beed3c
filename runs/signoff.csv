name,figure,value
frm,bench_eop_commit_cycles_max,7
frm,bench_fab_segments_per_cycle,16
frm,bench_rx_blocks_per_cycle,8
frm,cell_area_um2,10024.9
frm,core_area_um2,39819.5
frm,die_area_um2,42200.9
frm,excepted_endpoints,5098
frm,exceptions,14
frm,hold_slack_ns,0.009605
frm,max_delays_ns,3
frm,multicycles,1
frm,period_ns,1
frm,power_mw,97.5204
frm,setup_slack_ns,0.022064
frm,synth_cells,51090
frm,timed_endpoints,60758
frm,wire_length_um,742673
frm_1100,bench_eop_commit_cycles_max,7
frm_1100,bench_fab_segments_per_cycle,16
frm_1100,bench_rx_blocks_per_cycle,8
frm_1100,cell_area_um2,10173.4
frm_1100,core_area_um2,39819.5
frm_1100,die_area_um2,42200.9
frm_1100,excepted_endpoints,5100
frm_1100,exceptions,15
frm_1100,hold_slack_ns,0.009083
frm_1100,max_delays_ns,5.727
frm_1100,multicycles,1
frm_1100,period_ns,0.909
frm_1100,power_mw,108.417
frm_1100,setup_slack_ns,0.043897
frm_1100,synth_cells,51438
frm_1100,timed_endpoints,60777
frm_1100,wire_length_um,755181
frm_dense,bench_eop_commit_cycles_max,7
frm_dense,bench_fab_segments_per_cycle,16
frm_dense,bench_rx_blocks_per_cycle,8
frm_dense,cell_area_um2,10196.8
frm_dense,core_area_um2,33257.2
frm_dense,die_area_um2,35436.5
frm_dense,excepted_endpoints,5099
frm_dense,exceptions,14
frm_dense,hold_slack_ns,0.009125
frm_dense,max_delays_ns,3
frm_dense,multicycles,1
frm_dense,period_ns,1
frm_dense,power_mw,96.2924
frm_dense,setup_slack_ns,0.014036
frm_dense,synth_cells,51353
frm_dense,timed_endpoints,60922
frm_dense,wire_length_um,667672
frm_dense_eco1,bench_eop_commit_cycles_max,7
frm_dense_eco1,bench_fab_segments_per_cycle,16
frm_dense_eco1,bench_rx_blocks_per_cycle,8
frm_dense_eco1,cell_area_um2,10196.8
frm_dense_eco1,core_area_um2,33257.2
frm_dense_eco1,die_area_um2,35436.5
frm_dense_eco1,excepted_endpoints,5099
frm_dense_eco1,exceptions,14
frm_dense_eco1,hold_slack_ns,0.009125
frm_dense_eco1,max_delays_ns,3
frm_dense_eco1,multicycles,1
frm_dense_eco1,period_ns,1
frm_dense_eco1,power_mw,96.2937
frm_dense_eco1,setup_slack_ns,0.013836
frm_dense_eco1,synth_cells,51162
frm_dense_eco1,timed_endpoints,60924
frm_dense_eco1,wire_length_um,668866
frm_dense_rev13,bench_eop_commit_cycles_max,7
frm_dense_rev13,bench_fab_segments_per_cycle,16
frm_dense_rev13,bench_rx_blocks_per_cycle,8
frm_dense_rev13,cell_area_um2,10194.6
frm_dense_rev13,core_area_um2,33257.2
frm_dense_rev13,die_area_um2,35436.5
frm_dense_rev13,excepted_endpoints,5099
frm_dense_rev13,exceptions,14
frm_dense_rev13,hold_slack_ns,0.008795
frm_dense_rev13,max_delays_ns,3
frm_dense_rev13,multicycles,1
frm_dense_rev13,period_ns,1
frm_dense_rev13,power_mw,96.7163
frm_dense_rev13,setup_slack_ns,0.019049
frm_dense_rev13,synth_cells,51253
frm_dense_rev13,timed_endpoints,60926
frm_dense_rev13,wire_length_um,687711
frm_eco1,bench_eop_commit_cycles_max,7
frm_eco1,bench_fab_segments_per_cycle,16
frm_eco1,bench_rx_blocks_per_cycle,8
frm_eco1,cell_area_um2,10029.2
frm_eco1,core_area_um2,39819.5
frm_eco1,die_area_um2,42200.9
frm_eco1,excepted_endpoints,5099
frm_eco1,exceptions,14
frm_eco1,hold_slack_ns,0.009598
frm_eco1,max_delays_ns,3
frm_eco1,multicycles,1
frm_eco1,period_ns,1
frm_eco1,power_mw,97.5371
frm_eco1,setup_slack_ns,0.023039
frm_eco1,synth_cells,51353
frm_eco1,timed_endpoints,60778
frm_eco1,wire_length_um,744283
