name,figure,value
sqe_copy-full,bench_copy_in_words_per_kcycle,1000
sqe_copy-full,bench_copy_out_words_per_kcycle,1000
sqe_copy-full,cell_area_um2,2945.9
sqe_copy-full,core_area_um2,28117.9
sqe_copy-full,die_area_um2,28891
sqe_copy-full,excepted_endpoints,8
sqe_copy-full,exceptions,4
sqe_copy-full,hold_slack_ns,0.012642
sqe_copy-full,period_ns,1.111
sqe_copy-full,power_mw,58.2788
sqe_copy-full,setup_slack_ns,0.02073
sqe_copy-full,synth_cells,11992
sqe_copy-full,timed_endpoints,19798
sqe_copy-full,wire_length_um,390597
sqe_slice-full,bench_burst_mixed_dieops_per_kcycle,873
sqe_slice-full,bench_burst_write_dieops_per_kcycle,1000
sqe_slice-full,bench_dieops_per_kcycle,1000
sqe_slice-full,bench_mixed_dieops_per_kcycle,499
sqe_slice-full,bench_slice_batch_req_to_dop_cycles,5
sqe_slice-full,bench_slice_req_to_dop_cycles,5
sqe_slice-full,bench_workload_dieops_per_kcycle,394
sqe_slice-full,cell_area_um2,4432.01
sqe_slice-full,core_area_um2,11153.2
sqe_slice-full,die_area_um2,11623.5
sqe_slice-full,excepted_endpoints,10
sqe_slice-full,exceptions,4
sqe_slice-full,hold_slack_ns,0.005178
sqe_slice-full,period_ns,1.111
sqe_slice-full,power_mw,15.6043
sqe_slice-full,setup_slack_ns,0.003367
sqe_slice-full,synth_cells,19253
sqe_slice-full,timed_endpoints,32510
sqe_slice-full,wire_length_um,185842
tarazed_sqe-full,bench_case5_c2_stop_cycles,224
tarazed_sqe-full,bench_case5_copy_hold_cycles,5248
tarazed_sqe-full,bench_case5_full_queue_c2_stop_cycles,319
tarazed_sqe-full,bench_case5_level_step_gap_cycles,67
tarazed_sqe-full,bench_case5_rate0_c2_stop_cycles,209
tarazed_sqe-full,bench_case5_residual_c2_stop_cycles,224
tarazed_sqe-full,bench_cmd_to_dieop_cycles,9
tarazed_sqe-full,bench_copy_in_words_per_kcycle,1000
tarazed_sqe-full,bench_copy_out_words_per_kcycle,1000
tarazed_sqe-full,bench_idle_end_ns,6015
tarazed_sqe-full,bench_idle_start_ns,409
tarazed_sqe-full,bench_level2_copy_admission_c2_stop_cycles,586
tarazed_sqe-full,bench_level2_write_full_queue_c2_stop_cycles,289
tarazed_sqe-full,bench_workload_end_ns,16754
tarazed_sqe-full,bench_workload_start_ns,1598
tarazed_sqe-full,cell_area_um2,5354.75
tarazed_sqe-full,core_area_um2,119329
tarazed_sqe-full,die_area_um2,122364
tarazed_sqe-full,excepted_endpoints,88
tarazed_sqe-full,exceptions,14
tarazed_sqe-full,hold_slack_ns,0.011325
tarazed_sqe-full,max_delays_ns,3.111
tarazed_sqe-full,period_ns,1.111
tarazed_sqe-full,power_mw,135.397
tarazed_sqe-full,setup_slack_ns,0.024028
tarazed_sqe-full,synth_cells,24453
tarazed_sqe-full,timed_endpoints,33566
tarazed_sqe-full,wire_length_um,487018
tarazed_sqe_eco-full,bench_case5_c2_stop_cycles,272
tarazed_sqe_eco-full,bench_case5_copy_hold_cycles,5236
tarazed_sqe_eco-full,bench_case5_full_queue_c2_stop_cycles,211
tarazed_sqe_eco-full,bench_case5_level_step_gap_cycles,65
tarazed_sqe_eco-full,bench_case5_rate0_c2_stop_cycles,209
tarazed_sqe_eco-full,bench_case5_residual_c2_stop_cycles,231
tarazed_sqe_eco-full,bench_cmd_to_dieop_cycles,9
tarazed_sqe_eco-full,bench_copy_in_words_per_kcycle,1000
tarazed_sqe_eco-full,bench_copy_out_words_per_kcycle,1000
tarazed_sqe_eco-full,bench_idle_end_ns,6015
tarazed_sqe_eco-full,bench_idle_start_ns,409
tarazed_sqe_eco-full,bench_workload_end_ns,16754
tarazed_sqe_eco-full,bench_workload_start_ns,1598
tarazed_sqe_eco-full,cell_area_um2,5267.4
tarazed_sqe_eco-full,core_area_um2,119329
tarazed_sqe_eco-full,die_area_um2,122364
tarazed_sqe_eco-full,excepted_endpoints,88
tarazed_sqe_eco-full,exceptions,14
tarazed_sqe_eco-full,hold_slack_ns,0.012547
tarazed_sqe_eco-full,max_delays_ns,3.111
tarazed_sqe_eco-full,period_ns,1.111
tarazed_sqe_eco-full,power_mw,136.107
tarazed_sqe_eco-full,setup_slack_ns,0.045354
tarazed_sqe_eco-full,synth_cells,24350
tarazed_sqe_eco-full,timed_endpoints,33064
tarazed_sqe_eco-full,wire_length_um,484915
