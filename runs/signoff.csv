name,figure,value
dpp_partition,bench_channel_event_rate_hz,50000
dpp_partition,bench_cycles,29164
dpp_partition,bench_lost_events,0
dpp_partition,cell_area_um2,446156
dpp_partition,core_area_um2,1.33408e+06
dpp_partition,die_area_um2,1.34971e+06
dpp_partition,excepted_endpoints,0
dpp_partition,exceptions,8
dpp_partition,hold_slack_ns,0.04431
dpp_partition,period_ns,7.6923
dpp_partition,power_mw,40.5539
dpp_partition,setup_slack_ns,0.263681
dpp_partition,synth_cells,22302
dpp_partition,timed_endpoints,44244
dpp_partition,wire_length_um,1.95841e+06
