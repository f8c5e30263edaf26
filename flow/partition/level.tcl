# dpp_partition in the stages from the clock tree on
source flow/partition/settings.tcl
set design dpp_partition
set constraints {constraints/dpp_partition/func.sdc flow/partition/flow.sdc}
set block_views {}
