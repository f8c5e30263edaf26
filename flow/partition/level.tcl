# Partition level in the stages from the clock tree on
source $::env(SETTINGS)
set constraints {constraints/dpp_partition/func.sdc flow/partition/flow.sdc}
set block_views {}
