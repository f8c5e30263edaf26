# Electrical repair
estimate_parasitics -placement
repair_design

# Setup repair ahead of the clock tree
repair_timing -setup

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
