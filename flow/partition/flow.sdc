# Additions to the functional constraints for placement and repair

# Shift paths
# scan_en is released here (it is a constant in every sign-off mode) so that
# placement buffers its tree and repair sees the scan paths at the full rate.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk -max 4.5 [get_ports scan_en]
set_input_delay -clock clk -min 0.1 [get_ports scan_en]

# Early SRAM clocks
# Every SRAM clock pin (functional and BIST) is to be clocked 0.3 to 0.5 ns
# before the registers at the slow corner. Until the clock tree stage builds
# that, the ideal clock carries the middle of the range as a latency on those
# pins, which the read paths and the SRAM input hold depend on.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] \
    -filter "lib_pin_name =~ *CLK"]
set_clock_latency [expr {-$::sram_clock_advance}] $sram_clock_pins
