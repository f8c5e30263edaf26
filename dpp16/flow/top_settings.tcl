# moraine_dpp16 layout settings: the 12-channel top's, with the derivative's
# names and its spine and strip
source flow/top/settings.tcl

# Levels
set design moraine_dpp16
set partition_design dpp16_partition

# Floorplan
# Channels 0 to 7 enter on the notch's left edge and 8 to 15 on its top edge.
# The spine and the strip are sized from the wires at their busiest cuts
# (doc/plan.rst, "Derivative: 16 channels").
set adc_left_channels 8
set spine_cut_wires 387
set strip_height 65.0

# Placement
# The hold cells of the top sit mostly before the FIFO SRAMs' inputs, whose
# need falls as the SRAMs' clock lead grows. The tree gave 0.32 ns of lead for
# 0.4 asked, which doubled those cells to 2.04% of the cell area (run d02), so
# the derivative asks for 0.45 and lands near 0.46, inside the 0.3 to 0.5 ns.
set sram_clock_advance 0.45

# Spare cells
# Full groups beside the FIFO SRAMs, light ones in the spine's columns, the
# ADC column and the strip's rows (doc/plan.rst, "Spare cells")
set spare_distance 200
set spare_regions top_region:full,spine_columns:light,adc_column:light,strip_rows:light
