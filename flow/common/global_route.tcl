# Routing supply
# The global route plans with the lower layers derated, as the placement did,
# which leaves the detailed router room for pin access and the rails' vias.
set_global_routing_layer_adjustment Metal2 $route_adjustment_metal2
set_global_routing_layer_adjustment Metal3 $route_adjustment_metal3
set_global_routing_layer_adjustment Metal4-$max_routing_layer $route_adjustment_upper

# Global route
# The router writes its congestion report only when edges overflow, so the
# report of an earlier run is deleted before each route.
set congestion_report $reports/global_route_congestion.rpt
file delete $congestion_report
global_route -verbose -congestion_report_file $congestion_report

# Repair on routed wires
# A level whose sign-off timing with fill reads below the flow's estimate
# repairs setup to route_setup_margin.
estimate_parasitics -global_routing
repair_design
repair_timing -setup {*}[expr {[info exists route_setup_margin] ? [list -setup_margin $route_setup_margin] : {}}]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
file delete $congestion_report
global_route -verbose -congestion_report_file $congestion_report

# Antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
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
set sram_clock [write_clock_report $reports/global_route_clock_arrival.rpt clk $sram_clock_pins \
    $sram_clock_lead_min $sram_clock_lead_max]

write_stage_report $reports/6_global_route.gate global_route $sram_clock
write_guides $build/6_global_route.guide
write_db $build/6_global_route.odb
write_def $build/6_global_route.def
