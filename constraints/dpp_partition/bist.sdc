# dpp_partition, memory BIST at the functional rate

# clk
create_clock -name clk -period 7.6923 [get_ports clk]
set_clock_uncertainty -setup 0.2308 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls
# A BIST run is started through the TAP outside scan, so scan_en and test_mode
# are low while the march engine drives the SRAMs' BIST ports.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
