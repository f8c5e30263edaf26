source flow/top/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $threads
read_db $build/2_grid.odb
source flow/common/libraries.tcl
read_liberty $::env(PARTITION_VIEWS)/dpp_partition_slow.lib
read_sdc constraints/moraine_dpp/func.sdc
read_sdc flow/top/flow.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Routing supply seen by the placer
# Pin access and the rails' vias take most of Metal2 and Metal3, so the placer
# judges congestion with those layers derated.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Electrical repair
estimate_parasitics -placement
repair_design

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 30 -fields {slew cap fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# Congestion
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt

write_db $build/3_place.odb
write_def $build/3_place.def
