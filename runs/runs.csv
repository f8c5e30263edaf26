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
