source flow/top/level.tcl
set ::clock_tree_built 1
set stage_input 7_route
source flow/common/session.tcl
source flow/common/final.tcl

# Partition clock pins
write_block_clock_report $reports/final_clock_arrival.rpt clk [get_pins u_partition*/clk] $block_views
write_clock_balance $reports/final_clock_arrival.rpt clk axil_clk
