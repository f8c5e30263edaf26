# Additions to the functional constraints for placement

# Early SRAM clocks
# Both clock pins of each FIFO SRAM are planned to be clocked ahead of the
# registers, which the clock tree stage builds. Until then the ideal clock
# carries the plan as a latency on those pins.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] \
    -filter "lib_pin_name =~ *CLK"]
set_clock_latency -[expr {$::sram_clock_advance}] $sram_clock_pins
