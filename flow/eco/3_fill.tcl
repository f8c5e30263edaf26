set level $::env(LEVEL)
source flow/$level/level.tcl
set ::clock_tree_built 1
set stage_input 2_route
source flow/common/session.tcl
source flow/eco/eco.tcl
set final $build/final
file mkdir $final
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
if {[$block getDbUnitsPerMicron] != 1000} {
    error "fill: the database counts [$block getDbUnitsPerMicron] units a micron, the fill files 1000"
}

# Fill drawn again
set kept [llength [$block getFills]]
set added [dict create]
foreach line [read_names $build/fill/added.fill] {
    lassign $line name left bottom right top
    odb::dbFill_create $block 0 0 [$tech findLayer $name] $left $bottom $right $top
    dict incr added $name
}
set removed [fill_counts [lmap line [read_names $build/2_route.fill_removed] {split $line}]]
puts "fill: $kept shapes kept, [llength [$block getFills]] with those drawn again"

# Filled layout
write_db $build/3_fill.odb
write_def $build/3_fill.def
write_verilog $build/3_fill.v
file copy -force $build/3_fill.def $final/${design}_filled.def
file copy -force $build/3_fill.v $final/${design}_filled.v

# Fill file of the filled layout
# Activ fill lies in the GDS alone, and the ECO leaves it as released.
set lines {}
set activ 0
foreach line [read_names $::env(RELEASE_FILL)] {
    if {[lindex $line 0] eq "Activ"} {
        lappend lines $line
        incr activ
    }
}
set total [dict create Activ $activ]
foreach shape [$block getFills] {
    set rect [$shape getRect]
    set name [[$shape getTechLayer] getName]
    lappend lines "$name [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
    dict incr total $name
}
write_lines $final/$design.fill $lines

# Timing on extracted wires with the fill
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/${design}_filled.spef
read_spef $final/${design}_filled.spef
set timing {}
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 30 -fields {slew cap fanout} -digits 3 \
        > $reports/eco_fill_setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 30 -digits 3 > $reports/eco_fill_hold_$corner.rpt
    set setup [format %.3f [worst_slack -max -scene $corner]]
    set hold [format %.3f [worst_slack -min -scene $corner]]
    lappend timing [format "  %-6s %8s %8s" $corner $setup $hold]
    puts "eco fill: $corner setup $setup hold $hold"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_fill_electrical.rpt
set sram_clock [write_clock_report $reports/eco_fill_clock_arrival.rpt clk $sram_clock_pins \
    $sram_clock_lead_min $sram_clock_lead_max]
if {$level eq "top"} {
    write_block_clock_report $reports/eco_fill_clock_arrival.rpt clk [get_pins u_partition*/clk] $block_views
    write_clock_balance $reports/eco_fill_clock_arrival.rpt clk axil_clk
}

# The router counts what is left with the new fill in place.
detailed_route -check_only -output_drc $reports/eco_fill_drc.rpt
write_stage_report $reports/3_fill.gate final $sram_clock

# Layout without fill, under the release's unfilled names
foreach shape [$block getFills] {
    odb::dbFill_destroy $shape
}
write_def $final/$design.def
write_verilog $final/$design.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$design.spef

# Report
set report {}
lappend report "ECO fill of $design: the release's fill that the route removed, drawn again"
lappend report ""
lappend report [format "  %-10s %8s %8s %8s" layer removed added total]
foreach name [lsort -unique [concat [dict keys $total] [dict keys $removed]]] {
    set row {}
    foreach counts [list $removed $added $total] {
        lappend row [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
    }
    lappend report [format "  %-10s %8d %8d %8d" $name {*}$row]
}
lappend report ""
lappend report "Worst slack in ns on the filled extraction"
lappend report [format "  %-6s %8s %8s" corner setup hold]
lappend report {*}$timing
write_lines $reports/eco_fill.rpt $report
puts [join $report \n]
