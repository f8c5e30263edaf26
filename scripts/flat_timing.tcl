# Timing of one level on the parasitics of its filled layout. At the top the
# partitions are timed flat, with their own netlist and parasitics.

set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "moraine_dpp"}]
set partition_design [expr {[info exists ::env(PARTITION_DESIGN)] ? $::env(PARTITION_DESIGN) : "dpp_partition"}]
set flat [info exists ::env(PARTITION_NETLIST)]
set label [expr {$flat ? "flat timing" : "$design timing"}]
set corner $::env(CORNER)
set output $::env(OUTPUT)
set modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : "func shift capture bist"}]
set sdc_folder [expr {[info exists ::env(SDC_FOLDER)] ? $::env(SDC_FOLDER) : "constraints/$design"}]
file mkdir $output

# A failed command leaves with status 2, so that status 1 always means that
# the design was timed and some path failed.
if {[catch {

# Libraries
source scripts/corner_libraries.tcl

# Netlists
read_verilog $::env(NETLIST)
if {$flat} {
    read_verilog $::env(PARTITION_NETLIST)
}

# Parasitics of the corner, scaled as sign-off scales them
source flow/common/scaled_parasitics.tcl
set level_spef [scaled_parasitics $::env(SPEF) $output $corner]
set spefs [list $level_spef]
if {$flat} {
    set partition_spef [scaled_parasitics $::env(PARTITION_SPEF) $output $corner]
    lappend spefs $partition_spef
}

proc read_parasitics {} {
    if {$::flat} {
        foreach partition [get_cells -filter "ref_name == $::partition_design" *] {
            read_spef -path [get_full_name $partition] $::partition_spef
        }
    }
    read_spef $::level_spef
}

# Drivers without parasitics
# Only the trace SRAMs' unused A_DOUT outputs should be listed, and they drive
# nothing. A driver with loads means that a file missed its nets.
proc unannotated_loaded_drivers {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set unannotated 0
    set loaded {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s+(\S+)$} $line - name]} continue
        incr unannotated
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend loaded $name
        }
    }
    list $unannotated $loaded
}

# Modes
# Linking again deletes the last mode's constraints. The parasitics are read
# again after the SDC, as sign-off does, because its arrival queries reduce the
# nets ahead of any later load.
set summary [open $output/$corner.tsv w]
puts $summary [join {mode corner setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns verdict} "\t"]
set failed 0
foreach mode $modes {
    link_design $design
    read_parasitics
    set ::clock_tree_built 1
    read_sdc $sdc_folder/$mode.sdc
    set_propagated_clock [all_clocks]
    read_parasitics

    lassign [unannotated_loaded_drivers] unannotated loaded
    if {[llength $loaded]} {
        error "$mode: [llength $loaded] loaded drivers have no parasitics, first [lindex $loaded 0]"
    }

    set setup_wns [worst_slack -max]
    set setup_tns [total_negative_slack -max]
    set hold_wns [worst_slack -min]
    set hold_tns [total_negative_slack -min]
    set verdict [expr {$setup_wns < 0 || $hold_wns < 0 ? "VIOLATED" : "MET"}]
    if {$verdict ne "MET"} {
        set failed 1
    }
    puts $summary [join [list $mode $corner [format %.3f $setup_wns] [format %.3f $setup_tns] \
        [format %.3f $hold_wns] [format %.3f $hold_tns] $verdict] "\t"]
    flush $summary
    puts [format "%s: %-8s %-5s setup %7.3f ns (TNS %.3f)  hold %7.3f ns (TNS %.3f)  %s, %d unloaded drivers unannotated" \
        $label $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $verdict $unannotated]

    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
        > $output/${mode}_${corner}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 3 > $output/${mode}_${corner}_hold.rpt
}
close $summary
file delete {*}$spefs

} message]} {
    puts "$label: $message"
    exit 2
}

exit $failed
