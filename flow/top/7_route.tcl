source flow/top/level.tcl
set ::clock_tree_built 1
set stage_input 6_global_route
source flow/common/session.tcl
source flow/common/route.tcl
