# Slack of the paths that the metal-only ECO changed, at both corners, on
# the spliced layout and its extraction with the fill
source flow/top/level.tcl
set ::clock_tree_built 1
set stage_input 9_fill
source flow/common/session.tcl
read_spef $build/final/${design}_filled.spef

set lines {}
foreach {label through} $::env(PATHS) {
    foreach corner {slow fast} {
        foreach delay {max min} {
            set paths [find_timing_paths -through [get_pins $through] -path_delay $delay -scenes $corner \
                -group_path_count 1 -endpoint_path_count 1]
            if {![llength $paths]} {
                error "metal eco paths: no $delay path through $through at $corner"
            }
            set path [lindex $paths 0]
            lappend lines [format "%-34s %-5s %-5s %8.3f  %s -> %s" $label $corner [dict get {max setup min hold} $delay] \
                [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
            report_checks -through [get_pins $through] -path_delay $delay -scenes $corner -digits 3 \
                -fields {slew cap fanout} >> $reports/metal_paths_detail.rpt
        }
    }
}
set handle [open $reports/metal_paths.rpt w]
puts $handle "Changed paths of the metal-only ECO (worst slack in ns through each spare cell's output)"
puts $handle [format "%-34s %-5s %-5s %8s  %s" path corner check slack "start -> end"]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
