# Shared work of the ECO stages

proc read_names {path} {
    set handle [open $path]
    set names {}
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            lappend names $line
        }
    }
    close $handle
    return $names
}

proc write_lines {path lines} {
    set handle [open $path w]
    foreach line $lines {
        puts $handle $line
    }
    close $handle
}

# Fill index
# The fill shapes go into bins of 20 um a side, by layer, so that clearing
# round a wire looks at a few dozen shapes.
set fill_bin 20000

proc index_fill {block} {
    set ::fill_bins [dict create]
    set ::fill_removed {}
    array unset ::fill_gone
    foreach fill [$block getFills] {
        set rect [$fill getRect]
        set layer [[$fill getTechLayer] getName]
        for {set x [expr {[$rect xMin] / $::fill_bin}]} {$x <= [$rect xMax] / $::fill_bin} {incr x} {
            for {set y [expr {[$rect yMin] / $::fill_bin}]} {$y <= [$rect yMax] / $::fill_bin} {incr y} {
                dict lappend ::fill_bins $layer,$x,$y $fill
            }
        }
    }
}

# Removes the fill shapes of a layer that overlap a box grown by a margin,
# and returns their count. Each removed shape is kept with its reason.
proc clear_fill {layer left bottom right top margin reason} {
    set left [expr {$left - $margin}]
    set bottom [expr {$bottom - $margin}]
    set right [expr {$right + $margin}]
    set top [expr {$top + $margin}]
    set count 0
    for {set x [expr {$left / $::fill_bin}]} {$x <= $right / $::fill_bin} {incr x} {
        for {set y [expr {$bottom / $::fill_bin}]} {$y <= $top / $::fill_bin} {incr y} {
            if {![dict exists $::fill_bins $layer,$x,$y]} continue
            foreach fill [dict get $::fill_bins $layer,$x,$y] {
                if {[info exists ::fill_gone($fill)]} continue
                set rect [$fill getRect]
                if {[$rect xMin] >= $right || [$rect xMax] <= $left || [$rect yMin] >= $top || [$rect yMax] <= $bottom} {
                    continue
                }
                set ::fill_gone($fill) 1
                lappend ::fill_removed [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $reason]
                odb::dbFill_destroy $fill
                incr count
            }
        }
    }
    return $count
}

# Metal shapes of a net's wire as {layer left bottom right top}, vias by
# their metal and cut boxes
proc wire_boxes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        return {}
    }
    set boxes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL" || $via eq ""} {
                set via [$shape getVia]
            }
            foreach box [$via getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        } else {
            lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $boxes
}

# Wire of each routed net, told apart by its shape count, length and box
proc wire_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL" || $wire eq ""} {
            dict set signatures [$net getName] {}
            continue
        }
        set box [$wire getBBox]
        dict set signatures [$net getName] [list [$wire count] [$wire getLength] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $signatures
}

# Master and place of each instance
proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc fill_counts {removed} {
    set counts [dict create]
    foreach item $removed {
        dict incr counts [lindex $item 0]
    }
    return $counts
}

# Held nets
# The detailed router reroutes neighbours of the nets it routes, clock trunks
# too. A held net is made special for the route, with a copy of its wire as
# special wiring that the router only keeps clear of; its own wire stays as it
# was.
proc hold_nets {names} {
    global block
    set tech [[ord::get_db] getTech]
    set held {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set boxes [wire_boxes $net]
        if {![llength $boxes]} {
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        foreach box $boxes {
            lassign $box layer left bottom right top
            odb::dbSBox_create $swire [$tech findLayer $layer] $left $bottom $right $top NONE
        }
        $net setSpecial
        lappend held $name
    }
    return $held
}

proc release_nets {names} {
    global block
    foreach name $names {
        set net [$block findNet $name]
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
    }
}

