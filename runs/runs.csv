run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,die_um,commit,record
s01_partition,dpp_partition,synthesis,,,,,,438815,,,870e3b6,
s01_top,moraine_dpp,synthesis,,,,,,107068,,,870e3b6,
e01_constraints,both,early,,,,,,,,,fb76316,e01_early_constraints.rst
p01_platform_sram_view,dpp_partition,placement,0.63,0.00,-0.33,0,not routed,535163,63.7,1260.00 x 1311.66,76cd9c3,p01_sram_views.rst
p02_kit_sram_view,dpp_partition,placement,0.61,0.00,-0.34,0,not routed,529418,63.6,1260.00 x 1304.10,5e29fd2,p01_sram_views.rst
p03_sram_read_registers,dpp_partition,placement,0.73,0.00,-0.32,0,not routed,528689,63.5,1260.00 x 1304.10,cd079ce,p03_sram_read_registers.rst
p04_current_rtl,dpp_partition,placement,0.71,0.00,-0.33,0,not routed,528537,63.5,1260.00 x 1304.10,870e3b6,
t01_first_views,moraine_dpp,placement,0.90,0.00,-0.26,2355,not routed,120233,18.4,3092.16 x 3095.82,7bead7e,t01_first_views.rst
t02_topmetal2_straps,moraine_dpp,placement,0.90,0.00,-0.26,2355,not routed,120233,18.4,3092.16 x 3095.82,e3294e2,t02_topmetal2_straps.rst
t03_logic_channel,moraine_dpp,placement,0.90,0.00,-0.37,16,not routed,120070,17.1,3126.24 x 3129.84,8a4f40f,t03_logic_channel.rst
s02_partition,dpp_partition,synthesis,,,,,,357415,,,b9235fb,p05_three_channels.rst
s02_top,moraine_dpp,synthesis,,,,,,103039,,,b9235fb,p05_three_channels.rst
p05_three_channels,dpp_partition,placement,0.67,0.00,-0.30,9,not routed,431216,63.9,1260.00 x 1069.74,b9235fb,p05_three_channels.rst
t04_twelve_channels,moraine_dpp,placement,0.68,0.00,-0.28,2626,not routed,136029,43.1,2657.76 x 2661.12,b9235fb,t05_spine_tracks.rst
p06_spine_tracks,dpp_partition,placement,0.65,0.00,-0.30,1,not routed,432439,64.0,1248.48 x 1081.08,ff57f3c,t05_spine_tracks.rst
t05_spine_tracks,moraine_dpp,placement,0.68,0.00,-0.27,248,not routed,135982,38.4,2680.80 x 2683.80,ff57f3c,t05_spine_tracks.rst
e02_early_placed,both,early,,,,,,,,,ff57f3c,q01_equivalence.rst
q01_equivalence,both,placement,,,,,,,,,ff57f3c,q01_equivalence.rst
p07_partition_route,dpp_partition,final,0.452,0.00,0.064,9,0,453012,65.0,1251.84 x 1081.08,197d7a9,p07_partition_route.rst
o01_partition_signoff,dpp_partition,signoff slack electrical clocks,0.346,,0.054,,,,,,197d7a9,p07_partition_route.rst
t06_top_route,moraine_dpp,final,0.682,0.00,0.032,1375,0,149570,,2687.52 x 2687.58,376877a,t06_top_route.rst
o02_top_signoff,moraine_dpp,signoff slack electrical clocks,0.689,,0.032,,,,,,376877a,t06_top_route.rst
b01_tail_train,both,bench,,,,,,,,,4bf2dfd,b01_tail_train.rst
o03_partition_signoff,dpp_partition,signoff (PASS),0.264,0.00,0.044,,0,446156,,1248.48 x 1081.08,56eb9b9,o03_full_signoff.rst
o04_top_signoff,moraine_dpp,signoff (FAIL: crossings lvs bench),0.308,0.00,0.028,,,150951,,2680.80 x 2683.80,eb4903f,o03_full_signoff.rst
o05_top_signoff,moraine_dpp,signoff (FAIL: ir drc),0.308,0.00,0.028,,2,150951,,2680.80 x 2683.80,eb4903f,o03_full_signoff.rst
o06_top_signoff,moraine_dpp,signoff (PASS),0.660,0.00,0.037,,0,149831,,2680.80 x 2683.80,5441571,o03_full_signoff.rst
o07_make_signoff,both,signoff (PASS both levels),0.264,0.00,0.037,,0,,,,a8607f7,o03_full_signoff.rst
t07_top_channels_hard,moraine_dpp,final (FAIL: hold buffers 5.64%),0.542,0.00,0.046,1141,0,157328,62.0,2674.08 x 2676.24,b071e82 (working tree),t07_route_channels.rst
t08_top_channels_soft,moraine_dpp,final (FAIL: top region 68.2% placed),0.740,0.00,0.050,,0,149077,62.0,2674.08 x 2676.24,b071e82 (working tree),t07_route_channels.rst
t09_top_channels,moraine_dpp,final,0.643,0.00,0.048,50,0,148618,62.0,2674.08 x 2676.24,ec21dd9,t07_route_channels.rst
h01_handoff,moraine_dpp,views and hand-off,0.643,0.00,0.048,,0,148618,62.0,2674.08 x 2676.24,947d26a,h01_handoff.rst
b02_time_load,both,bench (time_load: fail on 4b31e8e and c6f187e; pass on 8df41cc),,,,,,,,,8df41cc,b02_time_load.rst
t10_top_first,moraine_dpp,final (FAIL: hold buffers 2.44%),0.758,0.00,0.012,,0,150138,62.0,2674.08 x 2676.24,8df41cc,t10_hold_buffers.rst
t10_top_no_padding,moraine_dpp,signoff slack (FAIL: hold -0.025),0.669,,-0.025,,0,147703,62.0,2674.08 x 2676.24,bbc5957,t10_hold_buffers.rst
t10_top_adc_advance,moraine_dpp,final,0.683,0.00,0.028,,0,148971,62.0,2674.08 x 2676.24,39d8d58,t10_hold_buffers.rst
r01_density,both,kit density deck (FAIL: no fill),,,,,,,,,c6f187e,r01_density.rst
o08_partition_signoff,dpp_partition,signoff (PASS),0.302,0.00,0.044,,0,445931,62.0,1245.12 x 1077.30,39d8d58,o08_signoff.rst
o09_top_signoff,moraine_dpp,signoff (PASS; figures recorded),0.700,0.00,0.024,50,0,148971,62.0,2674.08 x 2676.24,39d8d58,o08_signoff.rst
c08_own_checks,both,own checks (all PASS; bad cases FAIL),0.282,,0.006,,,,,,39d8d58,o08_signoff.rst
f01_fill,moraine_dpp,fill (FAIL: density windows over the notch),,,,,,,,2674.08 x 2676.24,d000ffc,f01_fill.rst
o10_make_signoff,both,signoff (PASS both levels; own checks PASS),0.302,0.00,0.024,,0,,62.0,2674.08 x 2676.24,1392373,o08_signoff.rst
h04_test_sequences,moraine_dpp,netlist benches and hand-off (scan shift with capture and BIST PASS; bad cases FAIL),,,,,,,,,da1f267,h04_test_sequences.rst
h03_chip_side,moraine_dpp,chip-side check of the views in four modes (second run PASS: 393 of 393 pins; budgets from the mean arrival),1.151,,0.094,,0,,,2916.00 x 2918.16,e32ba1e,h03_chip_side.rst
t12_taps_spread,moraine_dpp,grid/ir/routing/drc (spread taken; grid routing ir PASS; DRC not finished),0.774,0.00,0.051,,,149378,62.0,2674.08 x 2676.24,57b239f,t12_supply_taps.rst
h02_mode_models,moraine_dpp,views of every mode and models against flat timing (PASS),0.682,0.00,0.053,,0,149815,62.0,2674.08 x 2676.24,0c02ee3,h02_mode_models.rst
h02_signoff,both,signoff (FAIL: lock only; top levels reads it),0.302,0.00,0.041,,0,,62.0,2674.08 x 2676.24,0c02ee3,h02_mode_models.rst
f02_partition_fill,dpp_partition,fill (own timing on the filled SPEF; sign-off FAIL: lock only),0.135,0.00,0.065,,0,445931,62.0,1245.12 x 1077.30,7966929,f02_fill_timing.rst
f02_top_fill,moraine_dpp,fill (top rebuilt on the filled partition's views),0.763,0.00,0.050,,0,148510,,2674.08 x 2676.24,7966929,f02_fill_timing.rst
f02_flat_fill,both,flat timing on the filled SPEF,0.135,0.00,0.023,,,,,,7966929,f02_fill_timing.rst
f02_density,moraine_dpp,kit density deck (PASS; 13 notch windows excepted),,,,,,,,2674.08 x 2676.24,9bab874,f02_fill_timing.rst
f02_top_signoff,moraine_dpp,signoff (FAIL: lock levels record; record renewed),0.311,0.00,0.036,,0,148510,,2674.08 x 2676.24,9bab874,f02_fill_timing.rst
t11_partition,dpp_partition,final,0.505,0.00,0.049,0,0,446052,62.0,1245.12 x 1077.30,8abf69b,t11_sram_hold_overflow.rst
t11_top,moraine_dpp,final,0.781,0.00,0.029,0,0,148344,62.0,2674.08 x 2676.24,8abf69b,t11_sram_hold_overflow.rst
o11_partition_signoff,dpp_partition,signoff (FAIL: lock; 28 passed),0.403,0.00,0.089,,0,446052,,1245.12 x 1077.30,8abf69b,t11_sram_hold_overflow.rst
o11_top_signoff,moraine_dpp,signoff (FAIL: lock and levels; 29 passed),0.790,0.00,0.061,,0,148344,,2674.08 x 2676.24,8abf69b,t11_sram_hold_overflow.rst
c11_flat_timing,both,flat timing (PASS; SRAM inputs at least +0.054 ns),0.432,,0.054,,,,,,8abf69b,t11_sram_hold_overflow.rst
o12_partition_signoff,dpp_partition,signoff with --record (PASS),0.403,0.00,0.089,0,0,446052,62.0,1245.12 x 1077.30,2c4c64c,o12_release_signoff.rst
o12_top_signoff,moraine_dpp,signoff with --record (PASS; own checks PASS),0.666,0.00,0.058,0,0,149000,62.0,2674.08 x 2676.24,2c4c64c,o12_release_signoff.rst
o13_partition_signoff,dpp_partition,make signoff from a clean checkout with --release (PASS),0.403,0.00,0.089,0,0,446052,62.0,1245.12 x 1077.30,2c4c64c,o12_release_signoff.rst
o13_top_signoff,moraine_dpp,make signoff from a clean checkout with --release (PASS; own checks PASS; handoff PASS),0.666,0.00,0.058,0,0,149000,62.0,2674.08 x 2676.24,2c4c64c,o12_release_signoff.rst
k01_cases_on_release,both,bench of the ECO runs on the 1.0 RTL (registers backpressure decimation bist fail with their cases' errors; eight pass),,,,,,,,,5065b63,k01_cases_on_release.rst
k02_restart_close,both,bench of the restart and time_load cases on the 1.0 and the patched RTL (pass; an RTL with the old interface wording fails),,,,,,,,,e2d0f66,k02_restart_close.rst
k03_partition_eco,dpp_partition,ECO on the 1.0 filled database; sign-off of the ECO configuration with --record (PASS),0.179,0.00,0.063,,0,459187,,1245.12 x 1077.30,b14055b,k03_eco_layouts.rst
k03_top_eco,moraine_dpp,ECO on the 1.0 filled database with the ECO partition; sign-off with --record (PASS),0.666,0.00,0.057,,0,149204,,2674.08 x 2676.24,5b34fe9,k03_eco_layouts.rst
k04_partition_signoff,dpp_partition,make signoff from a clean checkout with --release: 1.0 and ECO configurations (PASS),0.179,0.00,0.063,0,0,459187,,1245.12 x 1077.30,4d773b5,k04_release_signoff.rst
k04_top_signoff,moraine_dpp,make signoff from a clean checkout with --release: 1.0 and ECO configurations (PASS; own checks PASS; both hand-offs PASS),0.666,0.00,0.057,0,0,149204,,2674.08 x 2676.24,4d773b5,k04_release_signoff.rst
k04_first_attempt,both,make signoff from a clean checkout of f20362e: 1.0 sign-off PASS at both levels; then make stopped (no rule for the ECO partition's models ahead of its abstract); fixed in 4d773b5,,,,,,,,,f20362e,k04_release_signoff.rst
d01_partition,dpp16_partition,synthesis,,,,,,446185,,,c6decc0,d01_trial_synthesis.rst
d01_top,moraine_dpp16,synthesis,,,,,,105766,,,c6decc0,d01_trial_synthesis.rst
d02_top_place,moraine_dpp16,placement stopped in detailed placement (3 ADC registers without a place in the ADC column),,,,,,,,2945.28 x 2948.40,d5e1c44,d02_first_pass.rst
d02_partition_first,dpp16_partition,final (first pass; filled partition at -0.088 ns setup),0.316,0.00,0.056,81,0,559574,,1369.44 x 1213.38,1822756,d02_first_pass.rst
d02_top_first,moraine_dpp16,final (first pass),-0.000,0.00,0.039,0,0,156623,,2945.28 x 2948.40,1822756,d02_first_pass.rst
d02_partition_margin,dpp16_partition,final (setup repair to 0.3 ns on the global routes),0.340,0.00,0.062,86,0,564750,,1369.44 x 1213.38,17a1686,d02_first_pass.rst
d02_top_margin,moraine_dpp16,final (hold cells 2.04% at 0.319 ns SRAM lead; 1.41% after asking 0.45 ns),0.701,0.00,0.027,0,0,153774,,2945.28 x 2948.40,c876347,d02_first_pass.rst
d02_partition,dpp16_partition,final (Metal2 kept 60% on the global route; narrower fill),0.469,0.00,0.053,5,0,562444,,1369.44 x 1213.38,7bd5c63,d02_first_pass.rst
d02_top,moraine_dpp16,final (with the step-3 partition),0.833,0.00,0.054,0,0,154309,,2945.28 x 2948.40,7bd5c63,d02_first_pass.rst
d03_partition_signoff,dpp16_partition,signoff run --record (PASS),0.216,0.00,0.086,5,0,562444,64.9,1369.44 x 1213.38,93f08af,d03_signoff.rst
d03_top_signoff,moraine_dpp16,signoff run --record (PASS; IR sum 0.903%),0.849,0.00,0.068,0,0,154309,82.0,2945.28 x 2948.40,a734f4e,d03_signoff.rst
d04_signoff,both,make signoff from a clean checkout with --release: 1.0 and 1.1 configurations and the derivative's two (PASS; own checks PASS),0.849,0.00,0.068,0,0,154309,,2945.28 x 2948.40,a734f4e,d04_clean_signoff.rst
d05_try1_partition,dpp16_partition,final with spares planned over the partial blockage between the south SRAMs (one group pushed 183 um by legalisation; plan changed),0.451,0.00,0.034,2,0,568773,,1369.44 x 1213.38,0d8753d (spare code uncommitted),d05_spares.rst
d05_try2_partition,dpp16_partition,final with clusters started at the grid point whatever the row room (same group moved 168 um; plan changed),0.533,0.00,0.043,1,0,571795,,1369.44 x 1213.38,0d8753d (spare code uncommitted),d05_spares.rst
d05_top_signoff_first,moraine_dpp16,signoff run --record with spares (FAIL: gatesim on the final netlist with seed 1; bench changed),0.819,0.00,0.066,0,0,159805,82.1,2945.28 x 2948.40,8bb14d4,d05_spares.rst
d05_partition_signoff,dpp16_partition,signoff run --record with 37 spare groups (PASS; overflow 1 track),0.298,0.00,0.083,1,0,572171,65.4,1369.44 x 1213.38,7e046f3,d05_spares.rst
d05_top_signoff,moraine_dpp16,signoff run --record with 36 spare groups (PASS; IR sum 0.894%),0.819,0.00,0.066,0,0,159805,82.1,2945.28 x 2948.40,7e046f3,d05_spares.rst
d06_signoff,all,make signoff of release 2.0 from a clean checkout with --release: six configurations (PASS; own checks PASS; three hand-offs),0.819,0.00,0.066,0,0,159805,,2945.28 x 2948.40,0481537,d06_release_signoff.rst
m01_cases_on_2_0,moraine_dpp16,bench of release 2.1's runs on the 2.0 RTL (resets and bist fail with the R28 and R30 cases' errors; ten pass; all twelve pass on the patched RTL),,,,,,,,,e4e5c0a,m01_cases_on_2_0.rst
m02_try1_top,moraine_dpp16_eco,metal-only route from the cut DEF read into a fresh database (no stored guides: 2666 nets rerouted; dropped),,,,,,159805,,2945.28 x 2948.40,152ebbe (route uncommitted),m02_metal_eco.rst
m02_try2_top,moraine_dpp16_eco,metal-only route on 2.0's database with neighbours free or held within 20 um (420 and 323 nets with other wire; every other net held since),,,,,,159805,,2945.28 x 2948.40,152ebbe (route uncommitted),m02_metal_eco.rst
m02_try3_top,moraine_dpp16_eco,metal-only route with the detailed router on Metal2-Metal3 (sync_q rerouted from scratch; its Metal4 run lost),0.815,0.00,0.051,0,0,159805,,2945.28 x 2948.40,152ebbe,m02_metal_eco.rst
m02_try4_top,moraine_dpp16_eco,metal-only route up to Metal4 (three new Metal4 runs; 7 masks),0.815,0.00,0.051,0,0,159805,,2945.28 x 2948.40,152ebbe,m02_metal_eco.rst
m02_metal_route,moraine_dpp16_eco,metal-only route on Metal2-Metal3 with Metal4 blocked round the changed pins (10 nets; 25 fill shapes removed; 5 masks),0.815,0.00,0.051,0,0,159805,,2945.28 x 2948.40,1ef367e,m02_metal_eco.rst
m02_top_signoff_first,moraine_dpp16_eco,signoff run --record (FAIL: frozen layers read as the changing ones; nets_rerouted 11 over 10),0.819,0.00,0.066,0,0,159805,82.0,2945.28 x 2948.40,1ef367e,m02_metal_eco.rst
m02_top_signoff,moraine_dpp16_eco,signoff run --record of release 2.1's top (PASS; 0 cells changed; 11 rerouted),0.819,0.00,0.066,0,0,159805,82.0,2945.28 x 2948.40,bbf42af,m02_metal_eco.rst
m03_signoff,all,make signoff of release 2.1 from a clean checkout with --release: seven configurations (PASS; own checks PASS; four hand-offs),0.819,0.00,0.066,0,0,159805,,2945.28 x 2948.40,6772b04,m03_release_signoff.rst
n01_cases_12,moraine_dpp_release12,bench on release 1.1's RTL (reset_sweep eight OKAY-with-0 trials; resets R28; bist R30: FAIL as expected) and on 1.2's (PASS),,,,,,,,,9150445,n01_reset_cases.rst
n01_cases_22,moraine_dpp16_release22,bench on release 2.1's RTL (reset_sweep eight OKAY-with-0 trials: FAIL as expected) and on 2.2's (PASS),,,,,,,,,9150445,n01_reset_cases.rst
n01_reset_crossings,all,reset-crossing check on synthesized netlists: 1.1 885 and 2.1 889 violations (FAIL); 1.2 and 2.2 none (PASS),,,,,,,,,97b22a4,n01_reset_cases.rst
n02_top12_first,moraine_dpp,release 1.2's top to fill and views (views FAIL: arcs from axil_rst_n to the AXI4-Lite outputs in shift and capture),0.766,0.00,0.032,0,0,,,2674.08 x 2676.24,199a24a,n02_new_tops.rst
n02_top22_first,moraine_dpp16,release 2.2's top to fill and views (views FAIL as at 1.2),0.766,0.00,0.049,0,0,,,2945.28 x 2948.40,199a24a,n02_new_tops.rst
n02_top12_second,moraine_dpp,release 1.2's top with the output-enable register (views PASS; sign-off gatesim 0 of 24: assertions on the random start state),0.766,0.00,0.032,0,0,,,2674.08 x 2676.24,58141d5,n02_new_tops.rst
n02_top22_second,moraine_dpp16,release 2.2's top with the output-enable register (views PASS; sign-off slack 94 of 96 and flat timing -0.477 ns in shift and capture: the pin through two reset trees),0.709,0.00,0.014,0,0,,,2945.28 x 2948.40,58141d5,n02_new_tops.rst
n02_top12,moraine_dpp,release 1.2's top with the logic reset bypass on the pin and the bench's assertion start (views PASS),0.779,0.00,0.044,0,0,149583,,2674.08 x 2676.24,5f3a513,n02_new_tops.rst
n02_top22,moraine_dpp16,release 2.2's top as 1.2's (views PASS),0.796,0.00,0.035,0,0,160476,,2945.28 x 2948.40,5f3a513,n02_new_tops.rst
n03_partitions,dpp_partition_eco and dpp16_partition,signoff run --release on the partitions of 1.1 and 2.0 (PASS both),,,,,,,,,9150445,n03_signoff_checks.rst
n03_top12_signoff,moraine_dpp_release12,signoff run --record (PASS; mutants 28 of 30 and 18 of 20 after the bench checks of 574d88d; 27 and 17 before),0.779,0.00,0.040,0,0,149583,81.5,2674.08 x 2676.24,763d55e,n03_signoff_checks.rst
n03_top22_signoff,moraine_dpp16_release22,signoff run --record (PASS; mutants as at 1.2),0.815,0.00,0.049,0,0,160476,82.1,2945.28 x 2948.40,763d55e,n03_signoff_checks.rst
n03_checks,all,own checks on both releases' layouts (PASS; models with the listed miss release_model_axil_hold),0.119,0.00,0.030,,,,,,763d55e,n03_signoff_checks.rst
n04_signoff,all,make signoff of 7069dbd from a clean checkout: SIGNOFF PASS under --release for dpp_partition_eco and dpp16_partition and both new tops; layouts byte for byte n02's; release 1.2's own checks PASS; stopped during 2.2's strict antenna check,0.779,0.00,0.040,0,0,149583,,2674.08 x 2676.24,7069dbd,n04_release_signoff.rst
n05_models,moraine_dpp and moraine_dpp16,views with the model checks (largest shift 0.093 ns at 1.2 and 0.075 ns at 2.2); models against flat timing PASS with none outside the tolerance,,,,,,,,,ec7f224,n05_model_checks.rst
n06_signoff,all,make signoff of ec7f224 from a clean checkout: SIGNOFF PASS under --release for dpp_partition_eco and dpp16_partition and both new tops; layouts byte for byte n02s; own checks of both releases and the cases on 1.1 and 2.1 PASS; both hand-offs PASS,0.779,0.00,0.040,0,0,149583,,2674.08 x 2676.24,ec7f224,n06_release_signoff.rst
n07_tops,moraine_dpp and moraine_dpp16,new tops with the launch-staged AXI4-Lite slave: signoff run --record PASS on both; own checks PASS; 2.2 again after the SRAM clock lead margin,0.689,0.00,0.050,0,0,153848,,2674.08 x 2676.24,f8a6e91,n07_bridge_launch.rst
n08_signoff,all,make signoff of f8a6e91 from a clean checkout: SIGNOFF PASS under --release for dpp_partition_eco and dpp16_partition and both new tops; layouts byte for byte n07s; own checks of both releases and the cases on 1.1 and 2.1 PASS; both hand-offs PASS,0.689,0.00,0.050,0,0,153848,,2674.08 x 2676.24,f8a6e91,n08_release_signoff.rst
