name,figure,value
ipe_decoder,bench_cycles,17882
ipe_decoder,bench_entry_rate,1
ipe_decoder,bench_lane_rate,1
ipe_decoder,bench_latency_cycles,19
ipe_decoder,bench_result_rate,0.9996
ipe_decoder,bench_window_end_ns,16726.6
ipe_decoder,bench_window_start_ns,14168.2
ipe_decoder,cell_area_um2,4516.01
ipe_decoder,core_area_um2,12776.5
ipe_decoder,die_area_um2,13361.3
ipe_decoder,excepted_endpoints,0
ipe_decoder,exceptions,2
ipe_decoder,hold_slack_ns,0.001804
ipe_decoder,period_ns,1.0667
ipe_decoder,power_mw,23.7091
ipe_decoder,setup_slack_ns,0.008152
ipe_decoder,synth_cells,27830
ipe_decoder,timed_endpoints,21636
ipe_decoder,wire_length_um,218377
