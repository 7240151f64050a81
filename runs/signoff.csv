name,figure,value
xmv,bench_beat_latency_cycles,8
xmv,bench_beats_per_cycle,1
xmv,bench_data_phase_hclk,7
xmv,bench_issue_latency_cycles,8
xmv,bench_move256_cycles,8
xmv,bench_move256_unaligned_cycles,16
xmv,bench_move32_cycles,8
xmv,bench_reset_close_fall_end_hclk,6
xmv,bench_reset_close_rise_error_hclk,7
xmv,bench_reset_fall_end_hclk,6
xmv,bench_reset_rise_error_hclk,5
xmv,cell_area_um2,10545.4
xmv,core_area_um2,42700.2
xmv,die_area_um2,43692.9
xmv,excepted_endpoints,424
xmv,exceptions,14
xmv,hold_slack_ns,0.002808
xmv,max_delays_ns,1
xmv,period_ns,1
xmv,power_mw,129.61
xmv,setup_slack_ns,0.004882
xmv,synth_cells,51469
xmv,timed_endpoints,54960
xmv,wire_length_um,681338
xmv_rev2,bench_beat_latency_cycles,8
xmv_rev2,bench_beats_per_cycle,1
xmv_rev2,bench_issue_latency_cycles,8
xmv_rev2,bench_move256_cycles,8
xmv_rev2,bench_move256_unaligned_cycles,16
xmv_rev2,bench_move32_cycles,8
xmv_rev2,cell_area_um2,10616.6
xmv_rev2,core_area_um2,42700.2
xmv_rev2,die_area_um2,43692.9
xmv_rev2,excepted_endpoints,420
xmv_rev2,exceptions,14
xmv_rev2,hold_slack_ns,0.012586
xmv_rev2,max_delays_ns,1
xmv_rev2,period_ns,1
xmv_rev2,power_mw,130.046
xmv_rev2,setup_slack_ns,0.005391
xmv_rev2,synth_cells,51175
xmv_rev2,timed_endpoints,54940
xmv_rev2,wire_length_um,699424
xmv_rev3,bench_beat_latency_cycles,8
xmv_rev3,bench_beats_per_cycle,1
xmv_rev3,bench_issue_latency_cycles,8
xmv_rev3,bench_move256_cycles,8
xmv_rev3,bench_move256_unaligned_cycles,16
xmv_rev3,bench_move32_cycles,8
xmv_rev3,cell_area_um2,10761
xmv_rev3,core_area_um2,42700.2
xmv_rev3,die_area_um2,43692.9
xmv_rev3,excepted_endpoints,420
xmv_rev3,exceptions,14
xmv_rev3,hold_slack_ns,0.012097
xmv_rev3,max_delays_ns,1
xmv_rev3,period_ns,1
xmv_rev3,power_mw,130.054
xmv_rev3,setup_slack_ns,0.005363
xmv_rev3,synth_cells,51097
xmv_rev3,timed_endpoints,54940
xmv_rev3,wire_length_um,700556
