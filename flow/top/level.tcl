# moraine_dpp in the stages from the clock tree on
source flow/top/settings.tcl
set design moraine_dpp
set constraints {constraints/moraine_dpp/func.sdc flow/top/flow.sdc}

# Partition timing views
set block_views [dict create slow $::env(PARTITION_VIEWS)/dpp_partition_slow.lib \
    fast $::env(PARTITION_VIEWS)/dpp_partition_fast.lib]
