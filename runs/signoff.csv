name,figure,value
ibc_engine,bench_block_cycles,1853
ibc_engine,bench_latency_cycles,2110
ibc_engine,cell_area_um2,4973.5
ibc_engine,core_area_um2,23561.3
ibc_engine,die_area_um2,24270.5
ibc_engine,excepted_endpoints,0
ibc_engine,exceptions,5
ibc_engine,hold_slack_ns,0.008265
ibc_engine,period_ns,0.941
ibc_engine,power_mw,71.9151
ibc_engine,setup_slack_ns,0.029957
ibc_engine,synth_cells,26602
ibc_engine,timed_endpoints,36299
ibc_engine,wire_length_um,294204
