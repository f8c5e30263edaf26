source flow/partition/level.tcl
set ::clock_tree_built 1
set stage_input 7_route
source flow/common/session.tcl
source flow/common/final.tcl
