# Constraints on the built tree
# The port delays now count from the registers' mean arrival.
read_constraints {*}$constraints
estimate_parasitics -placement

# Repair
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Timing at both corners
estimate_parasitics -placement
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 30 -fields {slew cap fanout} -digits 3 \
        > $reports/clock_setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 30 -digits 3 > $reports/clock_hold_$corner.rpt
    puts "clock: $corner setup [format %.3f [worst_slack -max -scene $corner]] hold [format %.3f [worst_slack -min -scene $corner]]"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/clock_electrical.rpt
report_tns
report_design_area
set sram_clock [write_clock_report $reports/clock_arrival.rpt clk $sram_clock_pins \
    $sram_clock_lead_min $sram_clock_lead_max]

write_stage_report $reports/5_clock.gate clock $sram_clock
write_db $build/5_clock.odb
write_def $build/5_clock.def
