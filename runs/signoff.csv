name,figure,value
ibc_engine,bench_block_cycles,1853
ibc_engine,bench_latency_cycles,2110
ibc_engine,cell_area_um2,4862.46
ibc_engine,core_area_um2,23561.3
ibc_engine,die_area_um2,24270.5
ibc_engine,die_aspect,2
ibc_engine,excepted_endpoints,0
ibc_engine,exceptions,5
ibc_engine,hold_slack_ns,0.009661
ibc_engine,period_ns,0.941
ibc_engine,power_mw,71.4969
ibc_engine,setup_slack_ns,0.042449
ibc_engine,synth_cells,26602
ibc_engine,timed_endpoints,36299
ibc_engine,wire_length_um,290471
ibc_top,bench_block_cycles,1853
ibc_top,bench_latency_cycles,2112
ibc_top,bench_mbist_cycles,2584
ibc_top,cell_area_um2,3603.07
ibc_top,core_area_um2,234082
ibc_top,die_area_um2,236714
ibc_top,excepted_endpoints,18
ibc_top,exceptions,10
ibc_top,hold_slack_ns,0.000319
ibc_top,max_delays_ns,0.941
ibc_top,period_ns,0.941
ibc_top,power_mw,583.4
ibc_top,setup_slack_ns,0.000137
ibc_top,synth_cells,12695
ibc_top,timed_endpoints,29647
ibc_top,wire_length_um,430770
ibc_top_eco1,bench_block_cycles,1853
ibc_top_eco1,bench_latency_cycles,2112
ibc_top_eco1,bench_mbist_cycles,2584
ibc_top_eco1,cell_area_um2,3715.79
ibc_top_eco1,core_area_um2,234082
ibc_top_eco1,die_area_um2,236714
ibc_top_eco1,excepted_endpoints,18
ibc_top_eco1,exceptions,10
ibc_top_eco1,hold_slack_ns,0.00032
ibc_top_eco1,max_delays_ns,0.941
ibc_top_eco1,period_ns,0.941
ibc_top_eco1,power_mw,583.702
ibc_top_eco1,setup_slack_ns,0.000346
ibc_top_eco1,synth_cells,13418
ibc_top_eco1,timed_endpoints,30415
ibc_top_eco1,wire_length_um,440468
ibc_top_eco2,bench_block_cycles,1853
ibc_top_eco2,bench_latency_cycles,2112
ibc_top_eco2,bench_mbist_cycles,2584
ibc_top_eco2,cell_area_um2,3717.94
ibc_top_eco2,core_area_um2,234082
ibc_top_eco2,die_area_um2,236714
ibc_top_eco2,excepted_endpoints,18
ibc_top_eco2,exceptions,10
ibc_top_eco2,hold_slack_ns,0.003412
ibc_top_eco2,max_delays_ns,0.941
ibc_top_eco2,period_ns,0.941
ibc_top_eco2,power_mw,583.705
ibc_top_eco2,setup_slack_ns,0.000184
ibc_top_eco2,synth_cells,13828
ibc_top_eco2,timed_endpoints,34561
ibc_top_eco2,wire_length_um,442560
