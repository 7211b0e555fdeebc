name,figure,value
spf,bench_cycles,5458
spf,bench_issue_per_kcycle,655
spf,bench_pending_bank_reads_per_cycle,1
spf,bench_pending_bank_writes_per_cycle,0.164
spf,bench_snoops_per_cycle,1
spf,bench_stream_bank_reads_per_cycle,1
spf,bench_stream_bank_writes_per_cycle,1
spf,bench_tracker_entries,44
spf,bench_window_end_ns,4940
spf,bench_window_start_ns,495.6
spf,cell_area_um2,8817.04
spf,core_area_um2,18312.3
spf,die_area_um2,18936.7
spf,excepted_endpoints,341
spf,exceptions,17
spf,hold_slack_ns,0.018957
spf,issue_rate_vs_depth_pct,95.2727
spf,max_delays_ns,11.1111
spf,period_ns,1.1111
spf,power_mw,43.9708
spf,setup_slack_ns,0.152751
spf,synth_cells,49458
spf,timed_endpoints,39184
spf,wire_length_um,452473
spf-eco,bench_cycles,5458
spf-eco,bench_issue_per_kcycle,655
spf-eco,bench_pending_bank_reads_per_cycle,1
spf-eco,bench_pending_bank_writes_per_cycle,0.164
spf-eco,bench_snoops_per_cycle,1
spf-eco,bench_stream_bank_reads_per_cycle,1
spf-eco,bench_stream_bank_writes_per_cycle,1
spf-eco,bench_tracker_entries,44
spf-eco,bench_window_end_ns,4940
spf-eco,bench_window_start_ns,495.6
spf-eco,cell_area_um2,8600.13
spf-eco,core_area_um2,18312.3
spf-eco,die_area_um2,18936.7
spf-eco,excepted_endpoints,332
spf-eco,exceptions,16
spf-eco,hold_slack_ns,0.019463
spf-eco,issue_rate_vs_depth_pct,95.2727
spf-eco,max_delays_ns,11.1111
spf-eco,period_ns,1.1111
spf-eco,power_mw,44.0403
spf-eco,setup_slack_ns,0.045758
spf-eco,synth_cells,48909
spf-eco,timed_endpoints,38912
spf-eco,wire_length_um,434209
spf_1g,bench_cycles,5529
spf_1g,bench_issue_per_kcycle,655
spf_1g,bench_pending_bank_reads_per_cycle,1
spf_1g,bench_pending_bank_writes_per_cycle,0.164
spf_1g,bench_snoops_per_cycle,1
spf_1g,bench_stream_bank_reads_per_cycle,1
spf_1g,bench_stream_bank_writes_per_cycle,1
spf_1g,bench_tracker_entries,44
spf_1g,bench_window_end_ns,4450
spf_1g,bench_window_start_ns,450
spf_1g,cell_area_um2,8817.04
spf_1g,core_area_um2,18312.3
spf_1g,die_area_um2,18936.7
spf_1g,excepted_endpoints,341
spf_1g,exceptions,17
spf_1g,hold_slack_ns,0.018957
spf_1g,issue_rate_vs_depth_pct,95.2727
spf_1g,max_delays_ns,11
spf_1g,period_ns,1
spf_1g,power_mw,48.7887
spf_1g,setup_slack_ns,0.041651
spf_1g,synth_cells,49458
spf_1g,timed_endpoints,39184
spf_1g,wire_length_um,452473
