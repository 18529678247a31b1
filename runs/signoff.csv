name,figure,value
demmin_chip,bench_frame_cycles,3093
demmin_chip,cell_area_um2,335196
demmin_chip,core_area_um2,3.74562e+06
demmin_chip,die_area_um2,7.0756e+06
demmin_chip,excepted_endpoints,6994
demmin_chip,exceptions,24
demmin_chip,hold_slack_ns,0.029541
demmin_chip,max_delays_ns,10
demmin_chip,period_ns,10
demmin_chip,power_mw,131.433
demmin_chip,setup_slack_ns,0.503542
demmin_chip,synth_cells,12028
demmin_chip,timed_endpoints,22216
demmin_chip,wire_length_um,1.7965e+06
demmin_chip-eco1,bench_frame_cycles,3093
demmin_chip-eco1,cell_area_um2,337660
demmin_chip-eco1,core_area_um2,3.74562e+06
demmin_chip-eco1,die_area_um2,7.0756e+06
demmin_chip-eco1,excepted_endpoints,7062
demmin_chip-eco1,exceptions,24
demmin_chip-eco1,hold_slack_ns,0.029542
demmin_chip-eco1,max_delays_ns,10
demmin_chip-eco1,period_ns,10
demmin_chip-eco1,power_mw,124.779
demmin_chip-eco1,setup_slack_ns,0.503837
demmin_chip-eco1,synth_cells,12167
demmin_chip-eco1,timed_endpoints,22363
demmin_chip-eco1,wire_length_um,1.82631e+06
demmin_chip-release12,bench_frame_cycles,3093
demmin_chip-release12,cell_area_um2,341307
demmin_chip-release12,core_area_um2,3.74562e+06
demmin_chip-release12,die_area_um2,7.0756e+06
demmin_chip-release12,excepted_endpoints,7014
demmin_chip-release12,exceptions,24
demmin_chip-release12,hold_slack_ns,0.040556
demmin_chip-release12,max_delays_ns,10
demmin_chip-release12,period_ns,10
demmin_chip-release12,power_mw,124.993
demmin_chip-release12,setup_slack_ns,0.450675
demmin_chip-release12,synth_cells,12261
demmin_chip-release12,timed_endpoints,22332
demmin_chip-release12,wire_length_um,1.80913e+06
demmin_chip-release13,bench_frame_cycles,3093
demmin_chip-release13,cell_area_um2,353647
demmin_chip-release13,core_area_um2,3.74562e+06
demmin_chip-release13,die_area_um2,7.0756e+06
demmin_chip-release13,excepted_endpoints,7070
demmin_chip-release13,exceptions,24
demmin_chip-release13,hold_slack_ns,0.031044
demmin_chip-release13,max_delays_ns,10
demmin_chip-release13,period_ns,10
demmin_chip-release13,power_mw,124.943
demmin_chip-release13,setup_slack_ns,0.409743
demmin_chip-release13,synth_cells,12261
demmin_chip-release13,timed_endpoints,22360
demmin_chip-release13,wire_length_um,1.5783e+06
lzs_engine,bench_frame_cycles,256
lzs_engine,bench_workload_from_ns,18890
lzs_engine,bench_workload_to_ns,264900
lzs_engine,cell_area_um2,461250
lzs_engine,core_area_um2,706908
lzs_engine,die_area_um2,717511
lzs_engine,excepted_endpoints,0
lzs_engine,exceptions,2
lzs_engine,hold_slack_ns,0.046936
lzs_engine,period_ns,10
lzs_engine,power_mw,36.4285
lzs_engine,setup_slack_ns,0.209234
lzs_engine,synth_cells,18850
lzs_engine,timed_endpoints,16668
lzs_engine,wire_length_um,1.05299e+06
