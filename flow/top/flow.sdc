# Additions to the functional constraints for placement

# Shift paths
# scan_en is released here (it is a constant in every sign-off mode) so that
# placement buffers its tree and repair sees the scan paths at the full rate.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk -max 1.5385 [get_ports scan_en]
set_input_delay -clock clk -min 0.0 [get_ports scan_en]

# Early SRAM clocks
# Both clock pins of each FIFO SRAM are planned to be clocked ahead of the
# registers, which the clock tree stage builds. Until then the ideal clock
# carries the plan as a latency on those pins.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] \
    -filter "lib_pin_name =~ *CLK"]
set_clock_latency -[expr {$::sram_clock_advance}] $sram_clock_pins
