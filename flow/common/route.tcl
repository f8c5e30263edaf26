# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Antennas
check_antennas -report_file $reports/route_antenna.rpt

write_db $build/7_route.odb
write_def $build/7_route.def

# Timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_route.spef
read_spef $build/7_route.spef
foreach corner {slow fast} {
    puts "route: $corner setup [format %.3f [worst_slack -max -scene $corner]] hold [format %.3f [worst_slack -min -scene $corner]]"
}
set sram_clock [write_clock_report $reports/route_clock_arrival.rpt clk $sram_clock_pins \
    $sram_clock_lead_min $sram_clock_lead_max]
write_stage_report $reports/7_route.gate route $sram_clock
