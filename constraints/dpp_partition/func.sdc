# dpp_partition, functional mode

# clk
create_clock -name clk -period 7.6923 [get_ports clk]
set_clock_uncertainty -setup 0.2308 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls
# Outside test the top holds scan_en and test_mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
