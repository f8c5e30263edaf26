# moraine_dpp, functional mode

# clk
set clk_period 7.6923
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.2308 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# axil_clk
# The chip divides axil_clk from clk, so its rising edges fall on every other
# clk edge and the two domains are timed as one.
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 [get_ports axil_clk]
set_clock_uncertainty -setup 0.4616 [get_clocks axil_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axil_clk]

# clk and axil_clk crossings
# Crossings take the larger setup uncertainty of the two clocks, 3% of the
# axil_clk period, plus 0.1 ns on both checks for the edge skew between the two
# clock pins that the chip must hold.
set_clock_uncertainty -setup 0.5616 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -setup 0.5616 -from [get_clocks axil_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks axil_clk] -to [get_clocks clk]

# tck
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# Test controls
source [file join [file dirname [info script]] test_mode.sdc]
# Outside test scan_en and the TAP's test_mode are low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 $test_mode_pin

source [file join [file dirname [info script]] common.sdc]
