# Spliced layout of a metal-only ECO: rules, antennas, database and netlist,
# then extraction with the fill and timing at both corners
source flow/top/level.tcl
set ::clock_tree_built 1
set build $::env(BUILD_DIR)
set reports $build/reports
set final $build/final
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $threads

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $final/${design}_filled.def
set block [ord::get_db_block]

detailed_route -check_only -output_drc $reports/metal_final_drc.rpt
set handle [open $reports/metal_final_drc.rpt]
set violations [llength [regexp -all -inline -line {^violation type} [read $handle]]]
close $handle
set antennas [check_antennas -report_file $reports/metal_final_antenna.rpt]
puts "metal eco final: $violations routing violations, $antennas antenna violations"
if {$violations || $antennas} {
    error "metal eco final: $violations routing and $antennas antenna violations"
}

write_db $build/9_fill.odb
write_verilog $build/9_fill.v
file copy -force $build/9_fill.v $final/${design}_filled.v
file copy -force $build/9_fill.v $final/${design}.v

# Timing on extracted wires with the fill
source flow/common/corners.tcl
dict for {corner view} $block_views {
    read_liberty -corner $corner $view
}
source flow/common/stage_report.tcl
read_constraints {*}$constraints
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/${design}_filled.spef
read_spef $final/${design}_filled.spef
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 30 -fields {slew cap fanout} -digits 3 \
        > $reports/metal_setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 30 -digits 3 > $reports/metal_hold_$corner.rpt
    puts "metal eco final: $corner setup [format %.3f [worst_slack -max -scene $corner]] hold [format %.3f [worst_slack -min -scene $corner]]"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/metal_electrical.rpt
