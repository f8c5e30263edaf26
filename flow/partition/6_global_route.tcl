source flow/partition/level.tcl
set ::clock_tree_built 1
set stage_input 5_clock
source flow/common/session.tcl
source flow/common/global_route.tcl
