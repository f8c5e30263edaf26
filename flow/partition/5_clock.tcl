source flow/partition/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $threads
read_db $build/4_place.odb
source flow/common/corners.tcl
source flow/common/stage_report.tcl
source flow/common/clock_report.tcl
source tools/layout.tcl
read_constraints constraints/dpp_partition/func.sdc flow/partition/flow.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Clock tree
# The flow SDC's negative latency on the SRAM clock pins is built as an early
# branch. Leaves drive at most eight pins, the cells' fanout limit.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] \
    -filter "lib_pin_name =~ *CLK"]
build_clock_tree -sink_clustering_size $clock_cluster_size
report_cts -out_file $reports/clock_tree.rpt

# Constraints on the built tree
# The port delays now count from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints constraints/dpp_partition/func.sdc flow/partition/flow.sdc
estimate_parasitics -placement

# Repair
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Timing at both corners
estimate_parasitics -placement
report_clock_latency
report_clock_skew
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
