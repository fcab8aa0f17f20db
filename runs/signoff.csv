name,figure,value
acamar_dls,bench_bank_events_per_cycle,0.977
acamar_dls,bench_bank_same_word_updates_per_cycle,1
acamar_dls,bench_bist_cycles,3471
acamar_dls,bench_cycles,13722
acamar_dls,bench_events_per_cycle,3.446
acamar_dls,bench_first_write_latency_cycles,10
acamar_dls,bench_first_write_latency_max_cycles,10
acamar_dls,bench_first_write_latency_min_cycles,10
acamar_dls,bench_peak_events_per_cycle,4
acamar_dls,bench_spike_drain_cycles,14
acamar_dls,bench_tick_drain_cycles,8
acamar_dls,bench_window_cycles,8192
acamar_dls,bench_window_end_ns,86371.8
acamar_dls,bench_window_start_ns,27864.5
acamar_dls,cell_area_um2,241054
acamar_dls,core_area_um2,5.18422e+06
acamar_dls,die_area_um2,5.19924e+06
acamar_dls,energy_per_event_pj,122.824
acamar_dls,excepted_endpoints,16
acamar_dls,exceptions,8
acamar_dls,hold_slack_ns,0.04657
acamar_dls,period_ns,7.142
acamar_dls,power_mw,59.2551
acamar_dls,setup_slack_ns,0
acamar_dls,synth_cells,10649
acamar_dls,timed_endpoints,17600
acamar_dls,wire_length_um,1.21965e+06
acamar_dls_150,bench_bank_events_per_cycle,0.977
acamar_dls_150,bench_bank_same_word_updates_per_cycle,1
acamar_dls_150,bench_bist_cycles,3471
acamar_dls_150,bench_cycles,13722
acamar_dls_150,bench_events_per_cycle,3.446
acamar_dls_150,bench_first_write_latency_cycles,10
acamar_dls_150,bench_first_write_latency_max_cycles,10
acamar_dls_150,bench_first_write_latency_min_cycles,10
acamar_dls_150,bench_peak_events_per_cycle,4
acamar_dls_150,bench_spike_drain_cycles,14
acamar_dls_150,bench_tick_drain_cycles,8
acamar_dls_150,bench_window_cycles,8192
acamar_dls_150,bench_window_end_ns,80615.3
acamar_dls_150,bench_window_start_ns,26007.4
acamar_dls_150,cell_area_um2,241054
acamar_dls_150,core_area_um2,5.18422e+06
acamar_dls_150,die_area_um2,5.19924e+06
acamar_dls_150,energy_per_event_pj,122.818
acamar_dls_150,excepted_endpoints,16
acamar_dls_150,exceptions,8
acamar_dls_150,hold_slack_ns,0.04657
acamar_dls_150,period_ns,6.666
acamar_dls_150,power_mw,63.4848
acamar_dls_150,setup_slack_ns,0
acamar_dls_150,synth_cells,10649
acamar_dls_150,timed_endpoints,17600
acamar_dls_150,wire_length_um,1.21965e+06
acamar_dls_2k,bench_bank_events_per_cycle,0.977
acamar_dls_2k,bench_bank_same_word_updates_per_cycle,1
acamar_dls_2k,bench_bist_cycles,5769
acamar_dls_2k,bench_cycles,15763
acamar_dls_2k,bench_events_per_cycle,3.454
acamar_dls_2k,bench_first_write_latency_cycles,10
acamar_dls_2k,bench_first_write_latency_max_cycles,10
acamar_dls_2k,bench_first_write_latency_min_cycles,10
acamar_dls_2k,bench_peak_events_per_cycle,4
acamar_dls_2k,bench_spike_drain_cycles,14
acamar_dls_2k,bench_tick_drain_cycles,8
acamar_dls_2k,bench_window_cycles,8192
acamar_dls_2k,bench_window_end_ns,100999
acamar_dls_2k,bench_window_start_ns,42491.3
acamar_dls_2k,cell_area_um2,283202
acamar_dls_2k,core_area_um2,5.18422e+06
acamar_dls_2k,die_area_um2,5.19924e+06
acamar_dls_2k,energy_per_event_pj,128.328
acamar_dls_2k,excepted_endpoints,16
acamar_dls_2k,exceptions,8
acamar_dls_2k,hold_slack_ns,0.042317
acamar_dls_2k,period_ns,7.142
acamar_dls_2k,power_mw,62.0543
acamar_dls_2k,setup_slack_ns,0
acamar_dls_2k,synth_cells,9857
acamar_dls_2k,timed_endpoints,18728
acamar_dls_2k,wire_length_um,1.40844e+06
acamar_dls_2k_150,bench_bank_events_per_cycle,0.977
acamar_dls_2k_150,bench_bank_same_word_updates_per_cycle,1
acamar_dls_2k_150,bench_bist_cycles,5769
acamar_dls_2k_150,bench_cycles,15763
acamar_dls_2k_150,bench_events_per_cycle,3.454
acamar_dls_2k_150,bench_first_write_latency_cycles,10
acamar_dls_2k_150,bench_first_write_latency_max_cycles,10
acamar_dls_2k_150,bench_first_write_latency_min_cycles,10
acamar_dls_2k_150,bench_peak_events_per_cycle,4
acamar_dls_2k_150,bench_spike_drain_cycles,14
acamar_dls_2k_150,bench_tick_drain_cycles,8
acamar_dls_2k_150,bench_window_cycles,8192
acamar_dls_2k_150,bench_window_end_ns,94267.2
acamar_dls_2k_150,bench_window_start_ns,39659.4
acamar_dls_2k_150,cell_area_um2,283202
acamar_dls_2k_150,core_area_um2,5.18422e+06
acamar_dls_2k_150,die_area_um2,5.19924e+06
acamar_dls_2k_150,energy_per_event_pj,128.322
acamar_dls_2k_150,excepted_endpoints,16
acamar_dls_2k_150,exceptions,8
acamar_dls_2k_150,hold_slack_ns,0.042317
acamar_dls_2k_150,period_ns,6.666
acamar_dls_2k_150,power_mw,66.4838
acamar_dls_2k_150,setup_slack_ns,0
acamar_dls_2k_150,synth_cells,9857
acamar_dls_2k_150,timed_endpoints,18728
acamar_dls_2k_150,wire_length_um,1.40844e+06
acamar_dls_eco,bench_bank_events_per_cycle,0.977
acamar_dls_eco,bench_bank_same_word_updates_per_cycle,1
acamar_dls_eco,bench_bist_cycles,3471
acamar_dls_eco,bench_cycles,13722
acamar_dls_eco,bench_events_per_cycle,3.446
acamar_dls_eco,bench_first_write_latency_cycles,10
acamar_dls_eco,bench_first_write_latency_max_cycles,10
acamar_dls_eco,bench_first_write_latency_min_cycles,10
acamar_dls_eco,bench_peak_events_per_cycle,4
acamar_dls_eco,bench_spike_drain_cycles,14
acamar_dls_eco,bench_tick_drain_cycles,8
acamar_dls_eco,bench_window_cycles,8192
acamar_dls_eco,bench_window_end_ns,86371.8
acamar_dls_eco,bench_window_start_ns,27864.5
acamar_dls_eco,cell_area_um2,243217
acamar_dls_eco,core_area_um2,5.18422e+06
acamar_dls_eco,die_area_um2,5.19924e+06
acamar_dls_eco,energy_per_event_pj,123.936
acamar_dls_eco,excepted_endpoints,16
acamar_dls_eco,exceptions,8
acamar_dls_eco,hold_slack_ns,0.038284
acamar_dls_eco,period_ns,7.142
acamar_dls_eco,power_mw,59.7915
acamar_dls_eco,setup_slack_ns,0
acamar_dls_eco,synth_cells,10924
acamar_dls_eco,timed_endpoints,17416
acamar_dls_eco,wire_length_um,1.25825e+06
dls_ring,bench_bank_events_per_cycle,0.977
dls_ring,bench_bank_same_word_updates_per_cycle,1
dls_ring,bench_bist_cycles,3471
dls_ring,bench_cycles,13722
dls_ring,bench_events_per_cycle,3.446
dls_ring,bench_first_write_latency_cycles,10
dls_ring,bench_first_write_latency_max_cycles,10
dls_ring,bench_first_write_latency_min_cycles,10
dls_ring,bench_peak_events_per_cycle,4
dls_ring,bench_spike_drain_cycles,14
dls_ring,bench_tick_drain_cycles,8
dls_ring,bench_window_cycles,8192
dls_ring,bench_window_end_ns,86371.8
dls_ring,bench_window_start_ns,27864.5
dls_ring,cell_area_um2,293530
dls_ring,core_area_um2,894555
dls_ring,die_area_um2,904647
dls_ring,excepted_endpoints,0
dls_ring,exceptions,7
dls_ring,hold_slack_ns,0.043554
dls_ring,period_ns,7.142
dls_ring,power_mw,9.14057
dls_ring,setup_slack_ns,0
dls_ring,synth_cells,12745
dls_ring,timed_endpoints,21046
dls_ring,wire_length_um,962189
dls_ring_150,bench_bank_events_per_cycle,0.977
dls_ring_150,bench_bank_same_word_updates_per_cycle,1
dls_ring_150,bench_bist_cycles,3471
dls_ring_150,bench_cycles,13722
dls_ring_150,bench_events_per_cycle,3.446
dls_ring_150,bench_first_write_latency_cycles,10
dls_ring_150,bench_first_write_latency_max_cycles,10
dls_ring_150,bench_first_write_latency_min_cycles,10
dls_ring_150,bench_peak_events_per_cycle,4
dls_ring_150,bench_spike_drain_cycles,14
dls_ring_150,bench_tick_drain_cycles,8
dls_ring_150,bench_window_cycles,8192
dls_ring_150,bench_window_end_ns,80615.3
dls_ring_150,bench_window_start_ns,26007.4
dls_ring_150,cell_area_um2,293530
dls_ring_150,core_area_um2,894555
dls_ring_150,die_area_um2,904647
dls_ring_150,excepted_endpoints,0
dls_ring_150,exceptions,7
dls_ring_150,hold_slack_ns,0.043554
dls_ring_150,period_ns,6.666
dls_ring_150,power_mw,9.79295
dls_ring_150,setup_slack_ns,0
dls_ring_150,synth_cells,12745
dls_ring_150,timed_endpoints,21046
dls_ring_150,wire_length_um,962189
