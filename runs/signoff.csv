name,figure,value
amt_port,bench_dropped_blocks,0
amt_port,bench_full_rate_end_ns,5041
amt_port,bench_full_rate_start_ns,3841
amt_port,bench_revisit_cycles,20
amt_port,bench_sample_rate_pct,100
amt_port,cell_area_um2,8423.58
amt_port,core_area_um2,25376.2
amt_port,die_area_um2,25808.3
amt_port,excepted_endpoints,0
amt_port,exceptions,2
amt_port,hold_slack_ns,0.008968
amt_port,period_ns,1
amt_port,power_mw,32.7719
amt_port,setup_slack_ns,0.009846
amt_port,synth_cells,55035
amt_port,timed_endpoints,39492
amt_port,wire_length_um,472532
amt_port_revb,bench_dropped_blocks,0
amt_port_revb,bench_full_rate_end_ns,5041
amt_port_revb,bench_full_rate_start_ns,3841
amt_port_revb,bench_revisit_cycles,20
amt_port_revb,bench_sample_rate_pct,100
amt_port_revb,cell_area_um2,8425.84
amt_port_revb,core_area_um2,25376.2
amt_port_revb,die_area_um2,25808.3
amt_port_revb,eco_cells_changed,38
amt_port_revb,excepted_endpoints,0
amt_port_revb,exceptions,2
amt_port_revb,hold_slack_ns,0.008126
amt_port_revb,period_ns,1
amt_port_revb,power_mw,32.8004
amt_port_revb,setup_slack_ns,0.009338
amt_port_revb,synth_cells,55139
amt_port_revb,timed_endpoints,39492
amt_port_revb,wire_length_um,473444
amt_top,bench_dropped_blocks,0
amt_top,bench_full_rate_end_ns,5041
amt_top,bench_full_rate_start_ns,3841
amt_top,bench_revisit_cycles,20
amt_top,bench_sample_rate_pct,100
amt_top,cell_area_um2,370.245
amt_top,core_area_um2,225479
amt_top,die_area_um2,225479
amt_top,excepted_endpoints,8
amt_top,exceptions,6
amt_top,hold_slack_ns,0.016252
amt_top,max_delays_ns,1
amt_top,period_ns,1
amt_top,power_mw,263.784
amt_top,setup_slack_ns,0.025995
amt_top,synth_cells,997
amt_top,timed_endpoints,5690
amt_top,wire_length_um,28976.4
amt_top_revb,bench_dropped_blocks,0
amt_top_revb,bench_full_rate_end_ns,5041
amt_top_revb,bench_full_rate_start_ns,3841
amt_top_revb,bench_revisit_cycles,20
amt_top_revb,bench_sample_rate_pct,100
amt_top_revb,cell_area_um2,370.245
amt_top_revb,core_area_um2,225479
amt_top_revb,die_area_um2,225479
amt_top_revb,excepted_endpoints,8
amt_top_revb,exceptions,6
amt_top_revb,hold_slack_ns,0.016961
amt_top_revb,max_delays_ns,1
amt_top_revb,period_ns,1
amt_top_revb,power_mw,264.01
amt_top_revb,setup_slack_ns,0.025577
amt_top_revb,synth_cells,997
amt_top_revb,timed_endpoints,5690
amt_top_revb,wire_length_um,28976.4
