# Session of one mode and corner of the top's views: the routed top with the
# partition's model, the corner's scaled parasitics and the views' constraints.
# Read by flow/top/9_views.tcl and by the model checks' bad case.

source $::env(SETTINGS)
set build $::env(BUILD_DIR)
set views $build/views
set mode $::env(MODE)
set timed_database $build/9_fill.odb
set timed_parasitics $build/final/${design}_filled.spef
set_thread_count 4
read_db $timed_database
source flow/common/libraries.tcl
set partition_model [expr {$mode eq "func" ? "${partition_design}_$corner" : "${partition_design}_${mode}_$corner"}]
read_liberty $::env(PARTITION_VIEWS)/$partition_model.lib

# Parasitics of the corner
# Sign-off times the slow corner with 1.12 times the extracted capacitance and
# the fast one with 0.88 times. A model written from the plain SPEF had outputs
# up to 0.35 ns early against flat timing at the slow corner.
source flow/common/scaled_parasitics.tcl
set scaled [scaled_parasitics $timed_parasitics $views/parasitics $corner]
read_spef $scaled
file delete $scaled

# The copies in views/constraints lack the set_driving_cell lines, because the
# model would count the port driver into every arc. Each session loads one mode
# and one corner, since with several corners loaded every view would get the
# slow clock-to-output.
set ::clock_tree_built 1
read_sdc $views/constraints/$mode.sdc
report_clock_latency
