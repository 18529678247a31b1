name,figure,value
lzs_engine,bench_frame_cycles,3093
lzs_engine,cell_area_um2,461250
lzs_engine,core_area_um2,706908
lzs_engine,die_area_um2,717511
lzs_engine,excepted_endpoints,0
lzs_engine,exceptions,2
lzs_engine,hold_slack_ns,0.046936
lzs_engine,period_ns,10
lzs_engine,power_mw,13.7579
lzs_engine,setup_slack_ns,0.209234
lzs_engine,synth_cells,18850
lzs_engine,timed_endpoints,16668
lzs_engine,wire_length_um,1.05299e+06
