# Additions to the functional constraints for placement and repair

# Shift paths
# scan_en is released here (it is a constant in every sign-off mode) so that
# placement buffers its tree and repair sees the scan paths at the full rate.
# Like the other inputs it counts from the mean clock arrival once the tree is
# built, or hold repair would pad every scan flop by the tree's latency.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 4.5 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0.1 [get_ports scan_en]

# Early SRAM clocks
# Every SRAM clock pin (functional and BIST) is to be clocked 0.3 to 0.5 ns
# before the registers at the slow corner. Until the clock tree stage builds
# that, the ideal clock carries the middle of the range as a latency on those
# pins, which the read paths and the SRAM input hold depend on. The tree
# builder takes this latency as its target and then drops it.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] \
        -filter "lib_pin_name =~ *CLK"]
    set_clock_latency [expr {-$::sram_clock_advance}] $sram_clock_pins
}
