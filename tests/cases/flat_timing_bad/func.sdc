# moraine_dpp functional mode with clk cut to 6.5 ns, which the routed
# partitions' longest paths cannot meet

# clk
set clk_period 6.5
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.2308 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# axil_clk
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 [get_ports axil_clk]
set_clock_uncertainty -setup 0.4616 [get_clocks axil_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axil_clk]

# tck
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# Test controls
source constraints/moraine_dpp/test_mode.sdc
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 $test_mode_pin

source constraints/moraine_dpp/common.sdc
