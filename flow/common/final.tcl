set final $build/final
file mkdir $final

# Fill
# Plain fill cells only: the kit's decap cells break its Metal1 spacing rule.
filler_placement [split $fill_cells ,]
global_connect
check_placement -verbose

# Rules
# The router runs once more over the finished wires with the fill in place,
# which counts what is left.
detailed_route -output_drc $reports/final_drc.rpt -verbose 1
check_antennas -report_file $reports/final_antenna.rpt

# Final layout
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build/8_final.odb
write_def $build/8_final.def
write_verilog $build/8_final.v
file copy -force $build/8_final.def $final/$design.def
file copy -force $build/8_final.v $final/$design.v

# Timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$design.spef
read_spef $final/$design.spef
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 30 -fields {slew cap fanout} -digits 3 \
        > $reports/final_setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 30 -digits 3 > $reports/final_hold_$corner.rpt
    puts "final: $corner setup [format %.3f [worst_slack -max -scene $corner]] hold [format %.3f [worst_slack -min -scene $corner]]"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_tns
report_design_area
set sram_clock [write_clock_report $reports/final_clock_arrival.rpt clk $sram_clock_pins \
    $sram_clock_lead_min $sram_clock_lead_max]

write_stage_report $reports/8_final.gate final $sram_clock
