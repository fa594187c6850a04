name,figure,value
gdr_engine,bench_chunk_cycles,13334
gdr_engine,bench_dot_width,8
gdr_engine,cell_area_um2,8619.24
gdr_engine,chunk_cycle_width,106672
gdr_engine,core_area_um2,219708
gdr_engine,die_area_um2,219870
gdr_engine,excepted_endpoints,244
gdr_engine,exceptions,14
gdr_engine,hold_slack_ns,0.007846
gdr_engine,max_delays_ns,1.111
gdr_engine,period_ns,1.111
gdr_engine,power_mw,477.007
gdr_engine,setup_slack_ns,0.032548
gdr_engine,synth_cells,39779
gdr_engine,timed_endpoints,52368
gdr_engine,wire_length_um,1.52748e+06
gdr_engine_change1,bench_chunk_cycles,13334
gdr_engine_change1,bench_dot_width,8
gdr_engine_change1,cell_area_um2,8524.85
gdr_engine_change1,chunk_cycle_width,106672
gdr_engine_change1,core_area_um2,254055
gdr_engine_change1,die_area_um2,254233
gdr_engine_change1,excepted_endpoints,246
gdr_engine_change1,exceptions,14
gdr_engine_change1,hold_slack_ns,0.009586
gdr_engine_change1,max_delays_ns,1.111
gdr_engine_change1,period_ns,1.111
gdr_engine_change1,power_mw,678.42
gdr_engine_change1,setup_slack_ns,0.072825
gdr_engine_change1,synth_cells,39644
gdr_engine_change1,timed_endpoints,52353
gdr_engine_change1,wire_length_um,1.56909e+06
gdr_slice,cell_area_um2,5549.61
gdr_slice,core_area_um2,18512.1
gdr_slice,die_area_um2,19107
gdr_slice,excepted_endpoints,0
gdr_slice,exceptions,4
gdr_slice,hold_slack_ns,0.009044
gdr_slice,period_ns,1.111
gdr_slice,power_mw,52.4321
gdr_slice,setup_slack_ns,0.040339
gdr_slice,synth_cells,29868
gdr_slice,timed_endpoints,34118
gdr_slice,wire_length_um,294848
