# Top level in the stages from the clock tree on
source $::env(SETTINGS)
set constraints {constraints/moraine_dpp/func.sdc flow/top/flow.sdc}

# Partition timing views
set block_views [dict create slow $::env(PARTITION_VIEWS)/${partition_design}_slow.lib \
    fast $::env(PARTITION_VIEWS)/${partition_design}_fast.lib]
