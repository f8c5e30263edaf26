source flow/partition/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $threads
read_db $build/5_clock.odb
source flow/common/corners.tcl
source flow/common/stage_report.tcl
source flow/common/clock_report.tcl
set ::clock_tree_built 1
read_constraints constraints/dpp_partition/func.sdc flow/partition/flow.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Routing supply
# The global route plans with the lower layers derated, which leaves the
# detailed router room for pin access and the rails' vias. Metal2 keeps half
# its tracks: the cells' pins are on Metal1, and at a third of its tracks
# Metal2 overflowed the plan by 1,200 tracks over the whole middle of the
# block while the routed layout used only a quarter of them.
set_global_routing_layer_adjustment Metal2 $route_adjustment_metal2
set_global_routing_layer_adjustment Metal3 $route_adjustment_metal3
set_global_routing_layer_adjustment Metal4-$max_routing_layer $route_adjustment_upper

# Global route
global_route -verbose -congestion_report_file $reports/global_route_congestion.rpt

# Repair on routed wires
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -verbose -congestion_report_file $reports/global_route_congestion.rpt

# Antennas
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_placement -verbose

# Timing at both corners
estimate_parasitics -global_routing
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 30 -fields {slew cap fanout} -digits 3 \
        > $reports/global_route_setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 30 -digits 3 > $reports/global_route_hold_$corner.rpt
    puts "global route: $corner setup [format %.3f [worst_slack -max -scene $corner]] hold [format %.3f [worst_slack -min -scene $corner]]"
}
report_tns
report_design_area
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] \
    -filter "lib_pin_name =~ *CLK"]
set sram_clock [write_clock_report $reports/global_route_clock_arrival.rpt clk $sram_clock_pins \
    $sram_clock_lead_min $sram_clock_lead_max]

write_stage_report $reports/6_global_route.gate global_route $sram_clock
write_guides $build/6_global_route.guide
write_db $build/6_global_route.odb
write_def $build/6_global_route.def
