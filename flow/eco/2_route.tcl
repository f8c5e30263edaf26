set level $::env(LEVEL)
source flow/$level/level.tcl
set ::clock_tree_built 1
set stage_input 1_patch
source flow/common/session.tcl
source flow/eco/eco.tcl
file mkdir $reports
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set started [clock milliseconds]

# Fill is kept this far from other metal of its layer, as scripts/fill.py
# draws it.
set fill_space [expr {round(0.42 * $dbu)}]
set repair_rounds 3

# Changed paths are repaired to 0.05 ns of setup slack, as sign-off's
# extraction can differ from the flow's by some 25 ps.
set setup_margin 0.05

# Patch
set touched [read_names $build/patch/touched_nets.txt]
set new_cells [read_names $build/patch/new_cells.txt]
foreach name $touched {
    if {[$block findNet $name] eq "NULL"} {
        error "eco: touched net $name is not in the design"
    }
}
foreach name $new_cells {
    if {[$block findInst $name] eq "NULL"} {
        error "eco: new cell $name is not in the design"
    }
}
puts "eco: [llength $touched] touched nets, [llength $new_cells] new cells"

set start_wires [wire_signatures $block]
set start_places [cell_places $block]
index_fill $block
set fill_start [llength [$block getFills]]

# Fillers
# They are taken out for the repairs and put back where no cell has come.
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers

# Old cells
# Every cell of the release keeps its master and place: locked for
# legalisation and dont_touch for the repairs.
set old_cells {}
foreach inst [$block getInsts] {
    if {[$inst getName] ni $new_cells} {
        lappend old_cells $inst
    }
}
set old_status [dict create]
foreach inst $old_cells {
    dict set old_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}

# Routing supply as in the release's global route
set_global_routing_layer_adjustment Metal2 $route_adjustment_metal2
set_global_routing_layer_adjustment Metal3 $route_adjustment_metal3
set_global_routing_layer_adjustment Metal4-$max_routing_layer $route_adjustment_upper

# Reroutes a list of nets: incremental global route, fill cleared from the
# new guides and cells, detailed route, antenna repair.
proc reroute {nets cells round} {
    global block reports antenna_cell antenna_margin fill_space
    global_route -start_incremental
    foreach name $nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -verbose

    # The router keeps clear of fill, so the guides of the rerouted nets are
    # cleared on their own layers, and the new cells on Metal1 and Metal2 for
    # their pins.
    set cleared 0
    foreach name [lsort -unique $nets] {
        foreach guide [[$block findNet $name] getGuides] {
            set box [$guide getBox]
            incr cleared [clear_fill [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                0 "guide of $name"]
        }
    }
    foreach name $cells {
        incr cleared [clear_cell_fill $name]
    }
    puts "eco: round $round rerouting [llength [lsort -unique $nets]] nets, $cleared fill shapes cleared"
    set held {}
    if {[info exists ::env(HOLD_NETS)]} {
        set rerouted [dict create]
        foreach name $nets {
            dict set rerouted $name 1
        }
        set hold {}
        foreach net [$block getNets] {
            if {($::env(HOLD_NETS) eq "all" || [$net getSigType] eq "CLOCK") && ![dict exists $rerouted [$net getName]]} {
                lappend hold [$net getName]
            }
        }
        set held [hold_nets $hold]
        puts "eco: round $round holds [llength $held] nets ($::env(HOLD_NETS))"
    }
    detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1

    # Antennas
    # The release repairs antennas on its global routes, but there the check
    # also judges the guides of nets that keep their wires (41 jumpers on such
    # nets in a trial). The router cures the rerouted nets, and diodes go in
    # only for what the check still finds.
    set diodes {}
    for {set pass 1} {$pass <= 3 && [check_antennas] > 0} {incr pass} {
        set before [llength [$block getInsts]]
        repair_antennas $antenna_cell -ratio_margin $antenna_margin
        set added {}
        foreach inst [lrange [$block getInsts] $before end] {
            lappend added [$inst getName]
        }
        if {[llength $added]} {
            detailed_placement
            foreach name $added {
                clear_cell_fill $name
            }
        }
        lappend diodes {*}$added
        puts "eco: round $round antenna pass $pass, [llength $added] diodes"
        detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
    }
    release_nets $held
    return $diodes
}

proc clear_cell_fill {name} {
    set box [[$::block findInst $name] getBBox]
    set cleared 0
    foreach layer {Metal1 Metal2} {
        incr cleared [clear_fill $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $::fill_space "cell $name"]
    }
    return $cleared
}

# Timing on the extracted layout
# Each corner reads the extraction scaled to its rules, as sign-off scales it,
# so that the repair sees sign-off's slack.
source flow/common/scaled_parasitics.tcl
proc extract {path} {
    global platform build
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $path
    foreach corner {slow fast} {
        read_spef -corner $corner [scaled_parasitics $path $build/parasitics $corner]
    }
}

# Endpoints under the margins whose worst path runs through a new cell or a
# touched net, or whose launching or capturing register is clocked by one.
# Returns the changed ones with the nets of their paths, and the others.
proc changed_endpoints {cells nets hold_margin} {
    set changed {}
    set other {}
    set path_nets {}
    foreach {delay margin} [list max $::setup_margin min $hold_margin] {
        foreach corner {slow fast} {
            set ends [find_timing_paths -path_delay $delay -scenes $corner -slack_max $margin \
                -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
            foreach end $ends {
                set endpoint [get_full_name [get_property $end endpoint]]
                set pins {}
                foreach point [get_property $end points] {
                    lappend pins [get_property $point pin]
                }
                set endpoint_pin [get_property $end endpoint]
                set inst [get_cells -quiet -of_objects $endpoint_pin]
                if {[llength $inst]} {
                    foreach pin [get_pins -of_objects $inst -filter "is_clock==1"] {
                        lappend pins $pin
                    }
                }
                set found 0
                set nets_here {}
                foreach pin $pins {
                    set cell [get_cells -quiet -of_objects $pin]
                    if {[llength $cell] && [get_full_name $cell] in $cells} {
                        set found 1
                    }
                    set net [get_nets -quiet -of_objects $pin]
                    if {[llength $net]} {
                        set name [get_full_name $net]
                        lappend nets_here $name
                        if {$name in $nets} {
                            set found 1
                        }
                    }
                }
                set item [list $delay $corner $endpoint [format %.3f [get_property $end slack]]]
                if {$found} {
                    lappend changed $item
                    lappend path_nets {*}$nets_here
                } else {
                    lappend other $item
                }
            }
        }
    }
    list $changed [lsort -unique $path_nets] $other
}

# Round 1: the patch's nets
set rerouted $touched
set all_new $new_cells
set diodes [reroute $touched $new_cells 1]
lappend all_new {*}$diodes
set all_diodes $diodes
set spef $build/2_route.spef
extract $spef
set timing_first {}
foreach corner {slow fast} {
    lappend timing_first $corner [format %.3f [worst_slack -max -scene $corner]] [format %.3f [worst_slack -min -scene $corner]]
    puts "eco route: $corner setup [format %.3f [worst_slack -max -scene $corner]] hold [format %.3f [worst_slack -min -scene $corner]]"
}

# Repair of the changed paths
# Only the cells of the patch and the nets on changed paths may change. The
# release's cells stay dont_touch, and so do all other nets.
set repaired {}
set other_ends {}
set changed_ends {}
for {set round 2} {$round <= $repair_rounds + 1} {incr round} {
    lassign [changed_endpoints $all_new $rerouted $hold_margin] changed path_nets other
    set other_ends $other
    lappend changed_ends {*}$changed
    puts "eco: round $round [llength $changed] changed endpoints under the margins, [llength $other] others"
    if {![llength $changed]} break

    set free [lsort -unique [concat $path_nets $rerouted]]
    set fixed_nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getName] ni $free} {
            lappend fixed_nets [$net getName]
        }
    }
    set fixed_cells {}
    foreach inst $old_cells {
        lappend fixed_cells [$inst getName]
    }
    set_dont_touch [get_nets $fixed_nets]
    set_dont_touch [get_cells $fixed_cells]
    set before_places [cell_places $block]
    set before_count [llength [$block getInsts]]

    repair_design
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

    unset_dont_touch [get_nets $fixed_nets]
    unset_dont_touch [get_cells $fixed_cells]
    detailed_placement
    check_placement -verbose

    # What the repair changed: its new cells, and new cells that it sized
    set added {}
    foreach inst [lrange [$block getInsts] $before_count end] {
        lappend added [$inst getName]
    }
    set changed_cells $added
    foreach name $all_new {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: the repair removed new cell $name"
        }
        if {[dict get $before_places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            lappend changed_cells $name
            lappend repaired [list resized $name [lindex [dict get $before_places $name] 0] [[$inst getMaster] getName]]
        }
    }
    foreach name $added {
        lappend repaired [list added $name [[[$block findInst $name] getMaster] getName]]
    }
    lappend all_new {*}$added
    if {![llength $changed_cells]} break

    set nets {}
    foreach name $changed_cells {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                lappend nets [$net getName]
            }
        }
    }
    set nets [lsort -unique $nets]
    lappend rerouted {*}$nets
    set rerouted [lsort -unique $rerouted]
    set diodes [reroute $nets $changed_cells $round]
    lappend all_new {*}$diodes
    lappend all_diodes {*}$diodes
    extract $spef
}

# Release cells unchanged
foreach inst $old_cells {
    set name [$inst getName]
    if {[dict get $start_places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        error "eco: release cell $name changed from [dict get $start_places $name]"
    }
    $inst setPlacementStatus [dict get $old_status $name]
}

# Fillers back
# The fillers of the patch go back where no cell now stands, and the gaps
# left beside the repair's cells get new ones.
set occupied [dict create]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach name $all_new {
    set inst [$block findInst $name]
    if {[[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped {}
foreach filler $fillers {
    lassign $filler name master x y orient
    set width [[[ord::get_db] findMaster $master] getWidth]
    set free 1
    if {[dict exists $occupied $y]} {
        foreach span [dict get $occupied $y] {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                set free 0
            }
        }
    }
    if {!$free} {
        lappend dropped $name
        continue
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
set before_count [llength [$block getInsts]]
filler_placement -prefix ECO_FILLER_ [split $fill_cells ,]
set new_fillers [expr {[llength [$block getInsts]] - $before_count}]
global_connect
check_placement -verbose

# Fill round the new wires
# Every net whose wire the router changed, touched or not, and every new
# cell keep the fill spacing.
set end_wires [wire_signatures $block]
set moved_nets {}
set routed_nets {}
dict for {name signature} $end_wires {
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $signature} {
        lappend routed_nets $name
        if {$name ni $rerouted} {
            lappend moved_nets $name
        }
    }
}
set cleared_after 0
foreach name $routed_nets {
    foreach box [wire_boxes [$block findNet $name]] {
        incr cleared_after [clear_fill {*}$box $fill_space "wire of $name"]
    }
}
foreach name $all_new {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    incr cleared_after [clear_fill Metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax] $fill_space "cell $name"]
}
puts "eco: [llength $routed_nets] nets with new wire, [llength $moved_nets] of them not rerouted, $cleared_after more fill shapes cleared"

# Every net with a driver and a load has its wire
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "eco: [llength $unrouted] nets have no wire, first [lindex $unrouted 0]"
}

# Rules and antennas
detailed_route -check_only -output_drc $reports/eco_final_drc.rpt
set violations [llength [regexp -all -inline -line {^violation type} [read [set handle [open $reports/eco_final_drc.rpt]]]]]
close $handle
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]

# Routed layout
write_db $build/2_route.odb
write_def $build/2_route.def
write_verilog $build/2_route.v
set handle [open $build/2_route.fill_removed w]
foreach item $::fill_removed {
    puts $handle [join [lrange $item 0 4]]
}
close $handle

extract $spef
set timing_last {}
foreach corner {slow fast} {
    lappend timing_last $corner [format %.3f [worst_slack -max -scene $corner]] [format %.3f [worst_slack -min -scene $corner]]
    report_checks -scenes $corner -path_delay max -group_path_count 30 -fields {slew cap fanout} -digits 3 \
        > $reports/eco_route_setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 30 -digits 3 > $reports/eco_route_hold_$corner.rpt
    puts "eco route: $corner setup [format %.3f [worst_slack -max -scene $corner]] hold [format %.3f [worst_slack -min -scene $corner]]"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_route_electrical.rpt

# Report
set lines {}
lappend lines "ECO route of $design from $build/$stage_input.odb"
lappend lines ""
lappend lines "Patch: [llength $touched] touched nets, [llength $new_cells] new cells"
lappend lines "Rerouted nets: [llength $rerouted] (touched, and nets of repair and antenna cells)"
lappend lines "Nets whose wire changed: [llength $routed_nets], of which not rerouted (moved by the router): [llength $moved_nets]"
foreach name [lsort $moved_nets] {
    lappend lines "  moved $name"
}
lappend lines ""
lappend lines "Timing (worst slack in ns, setup and hold)"
lappend lines [format "  %-22s %-6s %8s %8s" stage corner setup hold]
foreach {label figures} [list "after first route" $timing_first "final" $timing_last] {
    foreach {corner setup hold} $figures {
        lappend lines [format "  %-22s %-6s %8s %8s" $label $corner $setup $hold]
    }
}
lappend lines "Changed endpoints under the margins (setup $setup_margin, hold $hold_margin ns) before repair: [llength $changed_ends]"
foreach item $changed_ends {
    lappend lines "  [join $item]"
}
lappend lines "Other endpoints under the margins, left as they are: [llength $other_ends]"
foreach item [lrange $other_ends 0 19] {
    lappend lines "  [join $item]"
}
lappend lines "Repairs: [llength $repaired]"
foreach item $repaired {
    lappend lines "  [join $item]"
}
lappend lines ""
lappend lines "Antenna diodes added: [llength $all_diodes]"
lappend lines "Antenna violations: $antennas"
lappend lines "Routing violations: $violations"
lappend lines ""
lappend lines "Fillers: [llength $fillers] in the patch, $restored put back, [llength $dropped] gave way, $new_fillers new"
lappend lines "Fill shapes: $fill_start in the patch, [llength $::fill_removed] removed, [llength [$block getFills]] left"
lappend lines [format "  %-10s %8s %8s %8s %8s" layer guides cells wires total]
set kinds [dict create]
foreach item $::fill_removed {
    dict incr kinds [lindex $item 0],[lindex [lindex $item 5] 0]
}
dict for {layer count} [fill_counts $::fill_removed] {
    set row [list $layer]
    foreach kind {guide cell wire} {
        lappend row [expr {[dict exists $kinds $layer,$kind] ? [dict get $kinds $layer,$kind] : 0}]
    }
    lappend lines [format "  %-10s %8d %8d %8d %8d" {*}$row $count]
}
lappend lines ""
lappend lines "Wall time [expr {([clock milliseconds] - $started) / 1000}] s"
write_lines $reports/eco_route.rpt $lines
puts [join $lines \n]
