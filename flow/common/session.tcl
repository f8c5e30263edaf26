# Session of a stage from the clock tree on, at the slow and fast corners
set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $threads
read_db $build/$stage_input.odb
source flow/common/corners.tcl
dict for {corner view} $block_views {
    read_liberty -corner $corner $view
}
source flow/common/stage_report.tcl
source flow/common/clock_report.tcl
read_constraints {*}$constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# SRAM clock pins
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] \
    -filter "lib_pin_name =~ *CLK"]
