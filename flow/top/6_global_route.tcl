source flow/top/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $threads
read_db $build/5_clock.odb
source flow/common/corners.tcl
read_liberty -corner slow $::env(PARTITION_VIEWS)/dpp_partition_slow.lib
read_liberty -corner fast $::env(PARTITION_VIEWS)/dpp_partition_fast.lib
source flow/common/stage_report.tcl
source flow/common/clock_report.tcl
set ::clock_tree_built 1
read_constraints constraints/moraine_dpp/func.sdc flow/top/flow.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Antenna diodes at the partitions
# The partitions' abstract carries no antenna values, so a wire into a
# partition input, or out of an output to a gate here, can break the rule in
# the merged GDS while the check here passes. Each partition input and each
# gate that a partition drives gets a diode beside it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
proc add_diode {net place} {
    global block diode_master diodes
    set diode [odb::dbInst_create $block $diode_master "partition_diode_$diodes"]
    incr diodes
    [$diode findITerm A] connect $net
    $diode setLocation {*}$place
    $diode setPlacementStatus PLACED
}
proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne "dpp_partition"} continue
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[$iterm isInputSignal]} {
            add_diode $net [centre [$iterm getBBox]]
        } elseif {[$iterm isOutputSignal]} {
            foreach sink [$net getITerms] {
                if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
                    add_diode $net [centre [[$sink getInst] getBBox]]
                }
            }
        }
    }
}
puts "global route: $diodes diodes at the partitions"
global_connect
detailed_placement
check_placement -verbose

# Routing supply
# The global route plans with the lower layers derated, as the placement did.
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
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] \
    -filter "lib_pin_name =~ *CLK"]
set sram_clock [write_clock_report $reports/global_route_clock_arrival.rpt clk $sram_clock_pins \
    $sram_clock_lead_min $sram_clock_lead_max]

write_stage_report $reports/6_global_route.gate global_route $sram_clock
write_guides $build/6_global_route.guide
write_db $build/6_global_route.odb
write_def $build/6_global_route.def
