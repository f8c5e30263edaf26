# Metal-only ECO route: the pins of the edit list move between nets on the
# cut-back DEF, and only the nets that gained a pin are routed. Every cell,
# filler and other wire stays as it is.
source flow/eco/eco.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(THREADS)

read_db $::env(START_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set start_wires [wire_signatures $block]


# Wires cut back from the pins that leave their nets
set cut_wires [dict create]
source $::env(CUT_WIRES)
dict for {name paths} $cut_wires {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    if {![llength $paths]} continue
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path $paths {
        $encoder newPath [$tech findLayer [lindex $path 0]] ROUTED
        foreach item [lrange $path 1 end] {
            switch [lindex $item 0] {
                via {$encoder addTechVia [$tech findVia [lindex $item 1]]}
                rect {$encoder addRect {*}[lrange $item 1 end]}
                default {$encoder addPoint {*}$item}
            }
        }
    }
    $encoder end
}

# Connections
set routed_nets {}
set handle [open $::env(EDITS)]
foreach line [split [read $handle] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} continue
    lassign $line name pin from to
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    # Spare cells are dont_touch from placement on, and stay so.
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$from ne "-"} {
        set old [$iterm getNet]
        if {[$old getName] ne $from} {
            error "metal eco: $name/$pin is on [$old getName], not $from"
        }
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
    }
    set net [$block findNet $to]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $to]
        $net setSigType SIGNAL
    }
    $iterm connect $net
    $inst setDoNotTouch $kept
    lappend routed_nets $to
}
close $handle
set routed_nets [lsort -unique $routed_nets]
puts "metal eco: [llength $routed_nets] nets to route: $routed_nets"

# Routing supply as in the release's global route, on the layers that the
# edit may use, for both routers. The edits come before the incremental
# session: a session removes the whole wire of a net whose pins change in it,
# which would reroute the nets that gain a pin from scratch.
set_routing_layers -signal $::env(ROUTE_LAYERS)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
global_route -start_incremental

global_route -end_incremental -verbose

# The router keeps clear of fill, so fill goes from the new guides and the
# spare cells' pins.
set fill_space [expr {round(0.42 * $dbu)}]
index_fill $block
set fill_start [llength [$block getFills]]
set cleared 0
foreach name $routed_nets {
    foreach guide [[$block findNet $name] getGuides] {
        set box [$guide getBox]
        incr cleared [clear_fill [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0 "guide of $name"]
    }
}
puts "metal eco: $cleared fill shapes cleared from the guides"

# Held nets
# The detailed router reroutes every net in the windows it works on, and
# every net with wire above its top layer. All other nets are held as special
# wiring for the route, so that only the changed nets get new wire.
set hold {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getName] ni $routed_nets} {
        lappend hold [$net getName]
    }
}
set held [hold_nets $hold]
puts "metal eco: [llength $held] nets held"

detailed_route -output_drc $reports/metal_route_drc.rpt -verbose 1
release_nets $held

# Fill kept apart from every wire that changed
set end_wires [wire_signatures $block]
set changed {}
dict for {name signature} $end_wires {
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $signature} {
        lappend changed $name
    }
}
set cleared_after 0
foreach name $routed_nets {
    foreach box [wire_boxes [$block findNet $name]] {
        incr cleared_after [clear_fill {*}$box $fill_space "wire of $name"]
    }
}
puts "metal eco: [llength $changed] nets with new wire, of which [llength $routed_nets] are spliced"
puts "metal eco: $cleared_after more fill shapes cleared"

detailed_route -check_only -output_drc $reports/metal_final_drc.rpt
set handle [open $reports/metal_final_drc.rpt]
set violations [llength [regexp -all -inline -line {^violation type} [read $handle]]]
close $handle
puts "metal eco: $violations routing violations"
set antennas [check_antennas -report_file $reports/metal_antenna.rpt]
puts "metal eco: $antennas antenna violations"

write_db $build/routed.odb
write_def $build/routed.def
set handle [open $build/fill_removed.txt w]
foreach item $::fill_removed {
    puts $handle [join [lrange $item 0 4]]
}
close $handle
# Nets that the splice takes: the routed ones and those cut back
set handle [open $build/routed_nets.txt w]
puts $handle [join [lsort -unique [concat $routed_nets [dict keys $cut_wires]]] \n]
close $handle
if {$violations || $antennas} {
    error "metal eco: $violations routing and $antennas antenna violations"
}
