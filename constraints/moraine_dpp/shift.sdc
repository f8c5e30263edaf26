# moraine_dpp, scan shift at 25 MHz

# clk
set clk_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# axil_clk
# The tester drives axil_clk in phase with clk at the shift rate.
create_clock -name axil_clk -period $clk_period [get_ports axil_clk]
set_clock_uncertainty -setup 1.2 [get_clocks axil_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axil_clk]

# clk and axil_clk crossings
# Chains pass between the domains through lockup latches. The extra 0.1 ns on
# both checks is the edge skew between the two clock pins.
set_clock_uncertainty -setup 1.3 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -setup 1.3 -from [get_clocks axil_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks axil_clk] -to [get_clocks clk]

# tck
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# Test controls
source [file join [file dirname [info script]] test_mode.sdc]
# The tester holds scan_en high for the whole shift, and test_mode stays set
# from the TAP's SCAN_MODE instruction.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 $test_mode_pin

source [file join [file dirname [info script]] common.sdc]
