# Stage report for the flow gate (scripts/flow_gate.py)

# Constraints that match nothing
# While the SDC files are read, each object query also runs once for every
# pattern it was given, so that one pattern that finds nothing is caught even
# where the others of its list find objects. Queries with -quiet may come up
# empty.
set ::unmatched {}
proc read_constraints {args} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::sdc_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::sdc_QUERY {*}$args]
            if {"-quiet" in $args} {
                return $found
            }
            set options {}
            set patterns {}
            for {set index 0} {$index < [llength $args]} {incr index} {
                set word [lindex $args $index]
                if {$word in {-filter -of_objects -hsc}} {
                    lappend options $word [lindex $args [incr index]]
                } elseif {[string match -* $word]} {
                    lappend options $word
                } else {
                    lappend patterns {*}$word
                }
            }
            if {![llength $patterns] && ![llength $found]} {
                lappend ::unmatched [list QUERY [join $options]]
            }
            foreach pattern $patterns {
                if {![llength [::sdc_QUERY -quiet {*}$options $pattern]]} {
                    lappend ::unmatched [list QUERY $pattern]
                }
            }
            return $found
        }]
    }
    foreach file $args {
        read_sdc $file
    }
    foreach query $queries {
        rename ::$query {}
        rename ::sdc_$query ::$query
    }
}

# Cell area without fill, the part of it in spare cells and their ties
# (named spare_*), and the part that hold repair added (named hold*)
proc cell_areas {} {
    set cells 0.0
    set hold 0.0
    set spares 0.0
    set spare_count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        set cells [expr {$cells + $area}]
        if {[string match hold* [$inst getName]]} {
            set hold [expr {$hold + $area}]
        } elseif {[string match spare_* [$inst getName]]} {
            set spares [expr {$spares + $area}]
            incr spare_count
        }
    }
    set scale [expr {pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
    list [expr {$cells / $scale}] [expr {$hold / $scale}] [expr {$spares / $scale}] $spare_count
}

# With a built tree, sram_clock gives the SRAM clock pins' figures from
# write_clock_report: pins, pins outside the clock lead's bounds, least and largest
# lead.
proc write_stage_report {path stage {sram_clock {}}} {
    set block [ord::get_db_block]
    set report [open $path w]

    # Stage
    set clock_tree [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? "built" : "ideal"}]
    set stitched 0
    foreach inst [$block getInsts] {
        set scan_data [$inst findITerm SCD]
        if {$scan_data ne "NULL" && [$scan_data getNet] ne "NULL"} {
            set stitched 1
            break
        }
    }
    puts $report "\[stage\]"
    puts $report "level [$block getName]"
    puts $report "name $stage"
    puts $report "clock_tree $clock_tree"
    puts $report "scan [expr {$stitched ? "stitched" : "unstitched"}]"
    puts $report "routed [expr {[design_is_routed] ? "yes" : "no"}]"

    # Timing of the functional mode, the worst of the corners in the session
    puts $report "\n\[timing\]"
    puts $report "setup_wns_ns [format %.3f [worst_slack -max]]"
    puts $report "setup_tns_ns [format %.3f [total_negative_slack -max]]"
    puts $report "hold_wns_ns [format %.3f [worst_slack -min]]"
    puts $report "hold_tns_ns [format %.3f [total_negative_slack -min]]"

    # Clock tree
    puts $report "\n\[clock\]"
    if {[llength $sram_clock]} {
        lassign $sram_clock pins outside least largest
        puts $report "sram_clock_pins $pins"
        puts $report "sram_clock_pins_outside $outside"
        puts $report "sram_lead_min_ns [format %.3f $least]"
        puts $report "sram_lead_max_ns [format %.3f $largest]"
    } else {
        foreach key {sram_clock_pins sram_clock_pins_outside sram_lead_min_ns sram_lead_max_ns} {
            puts $report "$key not_built"
        }
    }

    # Area
    lassign [cell_areas] cells hold spares spare_count
    puts $report "\n\[area\]"
    puts $report "cell_area_um2 [format %.0f $cells]"
    puts $report "spare_cells $spare_count"
    puts $report "spare_area_um2 [format %.0f $spares]"
    puts $report "hold_buffer_area_um2 [format %.0f $hold]"

    # Unconstrained endpoints
    # The verbose check lists one pin to an indented line. It also lists the
    # first stages of the reset synchronizers, whose only path comes from an
    # asynchronous pin under a set_max_delay. Those have a setup slack and are
    # counted apart.
    set listing [file rootname $path].unconstrained
    check_setup -unconstrained_endpoints -verbose > $listing
    set pins {}
    set bounded 0
    set handle [open $listing]
    foreach line [split [read $handle] "\n"] {
        if {![regexp {^\s+(\S+)\s*$} $line - pin]} continue
        set object [get_pins [string map {[ \\[ ] \\]} $pin]]
        if {[get_property $object slack_max] ne "INF"} {
            incr bounded
        } else {
            lappend pins $pin
        }
    }
    close $handle
    puts $report "\n\[unconstrained\]"
    puts $report "count [llength $pins]"
    puts $report "bounded_by_exceptions $bounded"
    foreach pin $pins {
        puts $report "pin $pin"
    }

    # Constraints that match nothing
    puts $report "\n\[constraints\]"
    puts $report "unmatched [llength $::unmatched]"
    foreach entry $::unmatched {
        puts $report "object [join $entry]"
    }

    # Macros
    # A macro is legal when it is fixed, unrotated, inside the die and clear of
    # every other macro.
    set die [$block getDieArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set illegal {}
    foreach macro $macros {
        set box [$macro getBBox]
        set faults {}
        if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
            lappend faults "status [$macro getPlacementStatus]"
        }
        if {[$macro getOrient] ni {R0 MX MY R180}} {
            lappend faults "orientation [$macro getOrient]"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend faults "outside the die"
        }
        foreach other $macros {
            if {$other eq $macro} continue
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "overlaps [$other getName]"
            }
        }
        if {[llength $faults]} {
            lappend illegal [list [$macro getName] [join $faults ", "]]
        }
    }
    puts $report "\n\[macros\]"
    puts $report "count [llength $macros]"
    puts $report "illegal [llength $illegal]"
    foreach entry $illegal {
        puts $report "macro [join $entry { }]"
    }

    # Supply pins
    set open_pins {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
                lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    puts $report "\n\[supply\]"
    puts $report "unconnected [llength $open_pins]"
    foreach pin $open_pins {
        puts $report "pin $pin"
    }

    # Routing
    puts $report "\n\[routing\]"
    if {[design_is_routed]} {
        set unrouted 0
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND}} continue
            if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
                incr unrouted
            }
        }
        puts $report "unrouted_nets $unrouted"
        puts $report "drc_violations [detailed_route_num_drvs]"
    } else {
        puts $report "unrouted_nets not_routed"
        puts $report "drc_violations not_routed"
    }
    close $report
}
