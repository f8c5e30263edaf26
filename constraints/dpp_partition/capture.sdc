# dpp_partition, scan capture at the functional rate

# clk
create_clock -name clk -period 7.6923 [get_ports clk]
set_clock_uncertainty -setup 0.2308 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls
# During capture scan_en is low and test_mode stays high, which ties the core
# reset to rst_n past the BIST engine.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
