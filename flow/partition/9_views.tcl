source $::env(SETTINGS)
set build $::env(BUILD_DIR)
set views $build/views
set mode $::env(MODE)
set timed_database $build/9_fill.odb
set timed_parasitics $build/final/${design}_filled.spef
file mkdir $views
set_thread_count 4
read_db $timed_database
source flow/common/libraries.tcl

# The model would count a port driver into every arc, so the constraints are
# read without drivers here. Each session loads one mode and one corner, since
# with several corners loaded every view would get the slow clock-to-output.
set ::clock_tree_built 1
set port_drivers 0
read_sdc constraints/dpp_partition/$mode.sdc

# Parasitics of the corner
# Sign-off times the slow corner with 1.12 times the extracted capacitance and
# the fast one with 0.88 times. Models written from the plain extraction had
# outputs up to 0.19 ns early against flat timing at the slow corner.
source flow/common/scaled_parasitics.tcl
set scaled [scaled_parasitics $timed_parasitics $views/parasitics $corner]
read_spef $scaled
file delete $scaled
report_clock_latency

if {$corner eq "slow" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# The functional models keep the names that the top's flow and sign-off read.
set library [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
write_timing_model -library_name $library $views/$library.lib
