set level $::env(LEVEL)
source flow/$level/settings.tcl
set design [dict get {partition dpp_partition top moraine_dpp} $level]
set build $::env(BUILD_DIR)
set mode $::env(MODE)
set_thread_count $threads
read_db $build/3_fill.odb
source flow/common/libraries.tcl
if {$level eq "top"} {
    set partition_model [expr {$mode eq "func" ? "dpp_partition_$corner" : "dpp_partition_${mode}_$corner"}]
    read_liberty $::env(PARTITION_VIEWS)/$partition_model.lib
}
source flow/eco/eco.tcl

# One mode at one corner, with the capacitance scaled as sign-off scales it
set ::clock_tree_built 1
read_sdc constraints/$design/$mode.sdc
set_propagated_clock [all_clocks]
source flow/common/scaled_parasitics.tcl
set folder $build/reports/measure
set scaled [scaled_parasitics $build/final/${design}_filled.spef $folder $corner]
read_spef $scaled
file delete $scaled

set lines {}
lappend lines [format "slack %s %s %.3f %.3f %.3f %.3f" $mode $corner [worst_slack -max] [total_negative_slack -max] \
    [worst_slack -min] [total_negative_slack -min]]

# Clock pins of the registers, the SRAMs left out
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > 1e9} {
        return ""
    }
    expr {($early + $late) / 2}
}
set new_cells [read_names $build/patch/new_cells.txt]
set arrivals [dict create]
set leaf_arrivals [dict create]
set slews [dict create]
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} continue
    set time [latency $pin]
    if {$time eq ""} continue
    set clock [get_full_name [lindex [get_property $pin clocks] 0]]
    set net [get_full_name [get_nets -of_objects $pin]]
    set name [get_full_name $pin]
    if {[get_full_name $cell] ni $new_cells} {
        dict lappend arrivals $clock $time
        dict lappend leaf_arrivals $net $time
        dict lappend slews $clock [get_property $pin slew_max]
    }
}
dict for {clock times} $arrivals {
    lappend lines [format "clock %s %s %s %d %.3f %.3f %.3f %.3f" $mode $corner $clock [llength $times] [mean $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [tcl::mathfunc::max {*}[dict get $slews $clock]]]
}
foreach name $new_cells {
    foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "is_register_clock==1"] {
        set time [latency $pin]
        if {$time eq ""} {
            lappend lines "flop $mode $corner [get_full_name $pin] - unclocked"
            continue
        }
        set clock [get_full_name [lindex [get_property $pin clocks] 0]]
        set net [get_full_name [get_nets -of_objects $pin]]
        set leaf -
        if {[dict exists $leaf_arrivals $net]} {
            set leaf [format %.3f [expr {$time - [mean [dict get $leaf_arrivals $net]]}]]
        }
        lappend lines [format "flop %s %s %s %s %.3f %.3f %s %.3f %s" $mode $corner [get_full_name $pin] $clock $time \
            [expr {$time - [mean [dict get $arrivals $clock]]}] $leaf [get_property $pin slew_max] $net]
    }
}
# Worst paths through a cell of the patch, setup and hold
set patch_cells [get_cells $new_cells]
foreach {kind delay} {setup max hold min} {
    set path [find_timing_paths -path_delay $delay -through $patch_cells -group_path_count 1]
    if {[llength $path] == 0} {
        lappend lines "path $mode $corner $kind - - -"
        continue
    }
    lappend lines [format "path %s %s %s %.3f %s %s" $mode $corner $kind [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

write_lines $folder/${mode}_$corner.txt $lines
puts [join $lines \n]
