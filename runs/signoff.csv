name,figure,value
sqe_copy-full,bench_copy_in_words_per_kcycle,1000
sqe_copy-full,bench_copy_out_words_per_kcycle,1000
sqe_copy-full,cell_area_um2,2995.02
sqe_copy-full,core_area_um2,27582.1
sqe_copy-full,die_area_um2,28348.9
sqe_copy-full,excepted_endpoints,8
sqe_copy-full,exceptions,4
sqe_copy-full,hold_slack_ns,0.010533
sqe_copy-full,period_ns,1.111
sqe_copy-full,power_mw,58.3365
sqe_copy-full,setup_slack_ns,0.013663
sqe_copy-full,synth_cells,11842
sqe_copy-full,timed_endpoints,19708
sqe_copy-full,wire_length_um,398520
sqe_slice-full,bench_burst_mixed_dieops_per_kcycle,897
sqe_slice-full,bench_burst_write_dieops_per_kcycle,1000
sqe_slice-full,bench_dieops_per_kcycle,1000
sqe_slice-full,bench_mixed_dieops_per_kcycle,474
sqe_slice-full,bench_slice_batch_req_to_dop_cycles,6
sqe_slice-full,bench_slice_req_to_dop_cycles,5
sqe_slice-full,bench_workload_dieops_per_kcycle,384
sqe_slice-full,cell_area_um2,4332.81
sqe_slice-full,core_area_um2,11580.7
sqe_slice-full,die_area_um2,12060.3
sqe_slice-full,excepted_endpoints,10
sqe_slice-full,exceptions,4
sqe_slice-full,hold_slack_ns,0.010248
sqe_slice-full,period_ns,1.111
sqe_slice-full,power_mw,15.4864
sqe_slice-full,setup_slack_ns,0.01239
sqe_slice-full,synth_cells,18366
sqe_slice-full,timed_endpoints,32464
sqe_slice-full,wire_length_um,165449
tarazed_sqe-full,bench_cmd_to_dieop_cycles,9
tarazed_sqe-full,bench_copy_in_words_per_kcycle,1000
tarazed_sqe-full,bench_copy_out_words_per_kcycle,1000
tarazed_sqe-full,bench_idle_end_ns,6015
tarazed_sqe-full,bench_idle_start_ns,409
tarazed_sqe-full,bench_workload_end_ns,16704
tarazed_sqe-full,bench_workload_start_ns,1598
tarazed_sqe-full,cell_area_um2,5358.67
tarazed_sqe-full,core_area_um2,122516
tarazed_sqe-full,die_area_um2,125591
tarazed_sqe-full,excepted_endpoints,88
tarazed_sqe-full,exceptions,14
tarazed_sqe-full,hold_slack_ns,0.011051
tarazed_sqe-full,max_delays_ns,3.111
tarazed_sqe-full,period_ns,1.111
tarazed_sqe-full,power_mw,135.394
tarazed_sqe-full,setup_slack_ns,0.03685
tarazed_sqe-full,synth_cells,25154
tarazed_sqe-full,timed_endpoints,33068
tarazed_sqe-full,wire_length_um,479001
