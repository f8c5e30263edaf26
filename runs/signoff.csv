name,figure,value
dpp16_partition,bench_channel_event_rate_hz,50000
dpp16_partition,bench_cycles,29164
dpp16_partition,bench_lost_events,0
dpp16_partition,cell_area_um2,572171
dpp16_partition,core_area_um2,1.64435e+06
dpp16_partition,die_area_um2,1.66165e+06
dpp16_partition,excepted_endpoints,0
dpp16_partition,exceptions,8
dpp16_partition,hold_slack_ns,0.082909
dpp16_partition,period_ns,7.6923
dpp16_partition,power_mw,50.2995
dpp16_partition,setup_slack_ns,0.297544
dpp16_partition,synth_cells,27824
dpp16_partition,timed_endpoints,55688
dpp16_partition,wire_length_um,2.66766e+06
dpp_partition,bench_channel_event_rate_hz,50000
dpp_partition,bench_cycles,29164
dpp_partition,bench_lost_events,0
dpp_partition,cell_area_um2,446052
dpp_partition,core_area_um2,1.32579e+06
dpp_partition,die_area_um2,1.34137e+06
dpp_partition,excepted_endpoints,0
dpp_partition,exceptions,8
dpp_partition,hold_slack_ns,0.089193
dpp_partition,period_ns,7.6923
dpp_partition,power_mw,42.1868
dpp_partition,setup_slack_ns,0.402513
dpp_partition,synth_cells,22104
dpp_partition,timed_endpoints,44064
dpp_partition,wire_length_um,1.93993e+06
dpp_partition_eco,bench_channel_event_rate_hz,50000
dpp_partition_eco,bench_cycles,29164
dpp_partition_eco,bench_lost_events,0
dpp_partition_eco,cell_area_um2,459187
dpp_partition_eco,core_area_um2,1.32579e+06
dpp_partition_eco,die_area_um2,1.34137e+06
dpp_partition_eco,excepted_endpoints,0
dpp_partition_eco,exceptions,8
dpp_partition_eco,hold_slack_ns,0.063015
dpp_partition_eco,period_ns,7.6923
dpp_partition_eco,power_mw,42.6877
dpp_partition_eco,setup_slack_ns,0.17873
dpp_partition_eco,synth_cells,22368
dpp_partition_eco,timed_endpoints,44568
dpp_partition_eco,wire_length_um,2.04514e+06
moraine_dpp,bench_channel_event_rate_hz,50000
moraine_dpp,bench_cycles,29164
moraine_dpp,bench_lost_events,0
moraine_dpp,cell_area_um2,149002
moraine_dpp,core_area_um2,7.13626e+06
moraine_dpp,die_area_um2,7.15648e+06
moraine_dpp,excepted_endpoints,3880
moraine_dpp,exceptions,16
moraine_dpp,hold_slack_ns,0.058209
moraine_dpp,max_delays_ns,73.0769
moraine_dpp,period_ns,7.6923
moraine_dpp,power_mw,183.437
moraine_dpp,setup_slack_ns,0.665881
moraine_dpp,synth_cells,5318
moraine_dpp,timed_endpoints,18364
moraine_dpp,wire_length_um,1.22167e+06
moraine_dpp16,bench_channel_event_rate_hz,50000
moraine_dpp16,bench_cycles,29164
moraine_dpp16,bench_lost_events,0
moraine_dpp16,cell_area_um2,159805
moraine_dpp16,core_area_um2,8.6616e+06
moraine_dpp16,die_area_um2,8.68386e+06
moraine_dpp16,excepted_endpoints,3912
moraine_dpp16,exceptions,16
moraine_dpp16,hold_slack_ns,0.066201
moraine_dpp16,max_delays_ns,73.0769
moraine_dpp16,period_ns,7.6923
moraine_dpp16,power_mw,217.981
moraine_dpp16,setup_slack_ns,0.818797
moraine_dpp16,synth_cells,5399
moraine_dpp16,timed_endpoints,19060
moraine_dpp16,wire_length_um,1.3797e+06
moraine_dpp16_eco,bench_channel_event_rate_hz,50000
moraine_dpp16_eco,bench_cycles,29164
moraine_dpp16_eco,bench_lost_events,0
moraine_dpp16_eco,cell_area_um2,159805
moraine_dpp16_eco,core_area_um2,8.6616e+06
moraine_dpp16_eco,die_area_um2,8.68386e+06
moraine_dpp16_eco,excepted_endpoints,3944
moraine_dpp16_eco,exceptions,16
moraine_dpp16_eco,hold_slack_ns,0.066201
moraine_dpp16_eco,max_delays_ns,73.0769
moraine_dpp16_eco,period_ns,7.6923
moraine_dpp16_eco,power_mw,217.981
moraine_dpp16_eco,setup_slack_ns,0.818797
moraine_dpp16_eco,synth_cells,5393
moraine_dpp16_eco,timed_endpoints,19060
moraine_dpp16_eco,wire_length_um,1.37998e+06
moraine_dpp16_release22,bench_channel_event_rate_hz,50000
moraine_dpp16_release22,bench_cycles,29164
moraine_dpp16_release22,bench_lost_events,0
moraine_dpp16_release22,cell_area_um2,165315
moraine_dpp16_release22,core_area_um2,8.6616e+06
moraine_dpp16_release22,die_area_um2,8.68386e+06
moraine_dpp16_release22,excepted_endpoints,3960
moraine_dpp16_release22,exceptions,16
moraine_dpp16_release22,hold_slack_ns,0.063097
moraine_dpp16_release22,max_delays_ns,73.0769
moraine_dpp16_release22,period_ns,7.6923
moraine_dpp16_release22,power_mw,217.843
moraine_dpp16_release22,setup_slack_ns,0.719433
moraine_dpp16_release22,synth_cells,5587
moraine_dpp16_release22,timed_endpoints,19446
moraine_dpp16_release22,wire_length_um,1.39962e+06
moraine_dpp_eco,bench_channel_event_rate_hz,50000
moraine_dpp_eco,bench_cycles,29164
moraine_dpp_eco,bench_lost_events,0
moraine_dpp_eco,cell_area_um2,149204
moraine_dpp_eco,core_area_um2,7.13626e+06
moraine_dpp_eco,die_area_um2,7.15648e+06
moraine_dpp_eco,excepted_endpoints,3880
moraine_dpp_eco,exceptions,16
moraine_dpp_eco,hold_slack_ns,0.056852
moraine_dpp_eco,max_delays_ns,73.0769
moraine_dpp_eco,period_ns,7.6923
moraine_dpp_eco,power_mw,185.452
moraine_dpp_eco,setup_slack_ns,0.665958
moraine_dpp_eco,synth_cells,5325
moraine_dpp_eco,timed_endpoints,18388
moraine_dpp_eco,wire_length_um,1.22636e+06
moraine_dpp_release12,bench_channel_event_rate_hz,50000
moraine_dpp_release12,bench_cycles,29164
moraine_dpp_release12,bench_lost_events,0
moraine_dpp_release12,cell_area_um2,153848
moraine_dpp_release12,core_area_um2,7.13626e+06
moraine_dpp_release12,die_area_um2,7.15648e+06
moraine_dpp_release12,excepted_endpoints,3928
moraine_dpp_release12,exceptions,16
moraine_dpp_release12,hold_slack_ns,0.049876
moraine_dpp_release12,max_delays_ns,73.0769
moraine_dpp_release12,period_ns,7.6923
moraine_dpp_release12,power_mw,185.479
moraine_dpp_release12,setup_slack_ns,0.688572
moraine_dpp_release12,synth_cells,5546
moraine_dpp_release12,timed_endpoints,18806
moraine_dpp_release12,wire_length_um,1.20461e+06
