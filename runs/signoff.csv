name,figure,value
ipe_bank,bench_cycles,17888
ipe_bank,bench_entry_rate,1
ipe_bank,bench_lane_rate,1
ipe_bank,bench_latency_cycles,20
ipe_bank,bench_result_rate,0.9996
ipe_bank,bench_window_end_ns,16733
ipe_bank,bench_window_start_ns,14174.6
ipe_bank,cell_area_um2,5039.3
ipe_bank,core_area_um2,12498.7
ipe_bank,die_area_um2,12994.6
ipe_bank,excepted_endpoints,0
ipe_bank,exceptions,2
ipe_bank,hold_slack_ns,0.009636
ipe_bank,period_ns,1.0667
ipe_bank,power_mw,58.6209
ipe_bank,setup_slack_ns,0.011782
ipe_bank,synth_cells,28074
ipe_bank,timed_endpoints,28696
ipe_bank,wire_length_um,236705
ipe_bank_revb,bench_cycles,17888
ipe_bank_revb,bench_entry_rate,1
ipe_bank_revb,bench_lane_rate,1
ipe_bank_revb,bench_latency_cycles,20
ipe_bank_revb,bench_result_rate,0.9996
ipe_bank_revb,bench_window_end_ns,16733
ipe_bank_revb,bench_window_start_ns,14174.6
ipe_bank_revb,cell_area_um2,5039.3
ipe_bank_revb,core_area_um2,12498.7
ipe_bank_revb,die_area_um2,12994.6
ipe_bank_revb,excepted_endpoints,0
ipe_bank_revb,exceptions,2
ipe_bank_revb,hold_slack_ns,0.00963
ipe_bank_revb,period_ns,1.0667
ipe_bank_revb,power_mw,58.6217
ipe_bank_revb,setup_slack_ns,0.011774
ipe_bank_revb,synth_cells,28088
ipe_bank_revb,timed_endpoints,28696
ipe_bank_revb,wire_length_um,237348
ipe_decoder,bench_cycles,17888
ipe_decoder,bench_entry_rate,1
ipe_decoder,bench_lane_rate,1
ipe_decoder,bench_latency_cycles,20
ipe_decoder,bench_result_rate,0.9996
ipe_decoder,bench_window_end_ns,16733
ipe_decoder,bench_window_start_ns,14174.6
ipe_decoder,cell_area_um2,4577.3
ipe_decoder,core_area_um2,12776.5
ipe_decoder,die_area_um2,13361.3
ipe_decoder,excepted_endpoints,0
ipe_decoder,exceptions,2
ipe_decoder,hold_slack_ns,0.008963
ipe_decoder,period_ns,1.0667
ipe_decoder,power_mw,23.6213
ipe_decoder,setup_slack_ns,0.006584
ipe_decoder,synth_cells,27901
ipe_decoder,timed_endpoints,21638
ipe_decoder,wire_length_um,211726
ipe_top,bench_cycles,17888
ipe_top,bench_entry_rate,1
ipe_top,bench_lane_rate,1
ipe_top,bench_latency_cycles,20
ipe_top,bench_result_rate,0.9996
ipe_top,bench_window_end_ns,16733
ipe_top,bench_window_start_ns,14174.6
ipe_top,cell_area_um2,2860.8
ipe_top,core_area_um2,88249.8
ipe_top,die_area_um2,89616.8
ipe_top,excepted_endpoints,356
ipe_top,exceptions,18
ipe_top,hold_slack_ns,0.003055
ipe_top,max_delays_ns,17.4667
ipe_top,period_ns,1.0667
ipe_top,power_mw,261.933
ipe_top,setup_slack_ns,0.023054
ipe_top,synth_cells,9350
ipe_top,timed_endpoints,15692
ipe_top,wire_length_um,318817
ipe_top_revb,bench_cycles,17888
ipe_top_revb,bench_entry_rate,1
ipe_top_revb,bench_lane_rate,1
ipe_top_revb,bench_latency_cycles,20
ipe_top_revb,bench_result_rate,0.9996
ipe_top_revb,bench_window_end_ns,16733
ipe_top_revb,bench_window_start_ns,14174.6
ipe_top_revb,cell_area_um2,2609.5
ipe_top_revb,core_area_um2,88249.8
ipe_top_revb,die_area_um2,89616.8
ipe_top_revb,excepted_endpoints,356
ipe_top_revb,exceptions,18
ipe_top_revb,hold_slack_ns,0.005489
ipe_top_revb,max_delays_ns,17.4667
ipe_top_revb,period_ns,1.0667
ipe_top_revb,power_mw,262.032
ipe_top_revb,setup_slack_ns,0.027251
ipe_top_revb,synth_cells,9420
ipe_top_revb,timed_endpoints,15696
ipe_top_revb,wire_length_um,284966
