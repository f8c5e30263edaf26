source flow/top/views_session.tcl

# Mean register clock arrival
# The budgets count from it (at_mean_arrival in the constraints), while the
# model gives only the earliest and latest insertion behind each clock pin.
# The views recipe joins each session's lines into one file for the hand-off.
file mkdir $views/arrival
set arrivals [open $views/arrival/${mode}_$corner.txt w]
foreach clock {clk axil_clk tck} {
    puts $arrivals [format "%-8s %-5s %-9s %6.3f" $mode $corner $clock [mean_clock_arrival $clock]]
}
close $arrivals

# The model writer's input checks are compared with the path search, and
# shifted where they differ, at the end of this session.
write_timing_model -library_name ${design}_${mode}_$corner $views/${design}_${mode}_$corner.lib

# Functional constraints with every value resolved, so that a chip flow can
# read them without the sign-off command's procedures that the source files use
if {$corner eq "slow" && $mode eq "func"} {
    write_sdc -no_timestamp $views/${design}_func.sdc
}

# Abstract, once from the slow functional session
if {$corner eq "slow" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    # Notch pin slots
    # The notch pins stand back from the notch edges (notch_pin_clearance), and
    # the blockage over that strip would keep the chip's router off them. Each
    # pin gets a slot on its own layer from the pin out to the edge, as wide as
    # the pin with the layer's spacing on either side. The strip cannot be opened
    # as a whole because other nets' wires and vias can lie in it.
    source $build/floorplan/plan.tcl
    lassign $floorplan(notch) notch_left - - notch_top
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set notch_x [expr {round($notch_left * $dbu)}]
    set notch_y [expr {round($notch_top * $dbu)}]
    set tolerance $dbu
    set slots {}
    set slot_count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set width [expr {min([$box getDX], [$box getDY])}]
                set length [expr {max([$box getDX], [$box getDY])}]
                set spacing [$layer getSpacing $width $length]
                if {abs([$box xMax] - $notch_x) <= $tolerance && [$box yMax] <= $notch_y} {
                    set slot [list [$box xMax] [expr {[$box yMin] - $spacing}] $notch_x [expr {[$box yMax] + $spacing}]]
                } elseif {abs([$box yMin] - $notch_y) <= $tolerance && [$box xMin] >= $notch_x} {
                    set slot [list [expr {[$box xMin] - $spacing}] $notch_y [expr {[$box xMax] + $spacing}] [$box yMin]]
                } else {
                    continue
                }
                dict lappend slots [$layer getName] $slot
                incr slot_count
            }
        }
    }
    puts "views: $slot_count notch pin slots on [join [dict keys $slots] {, }]"

    proc cut_slots {rectangle slots} {
        lassign $rectangle left bottom right top
        set inside {}
        foreach slot $slots {
            lassign $slot x1 y1 x2 y2
            if {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom} {
                lappend inside [list [expr {max($x1, $left)}] [expr {max($y1, $bottom)}] \
                    [expr {min($x2, $right)}] [expr {min($y2, $top)}]]
            }
        }
        set edges [list $left $right]
        foreach slot $inside {
            lappend edges [lindex $slot 0] [lindex $slot 2]
        }
        set edges [lsort -integer -unique $edges]
        set pieces {}
        foreach x1 [lrange $edges 0 end-1] x2 [lrange $edges 1 end] {
            set y $bottom
            foreach slot [lsort -integer -index 1 $inside] {
                lassign $slot slot_x1 slot_y1 slot_x2 slot_y2
                if {$slot_x1 > $x1 || $slot_x2 < $x2} continue
                if {$slot_y1 > $y} {
                    lappend pieces [list $x1 $y $x2 $slot_y1]
                }
                set y [expr {max($y, $slot_y2)}]
            }
            if {$y < $top} {
                lappend pieces [list $x1 $y $x2 $top]
            }
        }
        return $pieces
    }

    # ADC notch
    # The abstract blocks every layer over the die's bounding box, notch
    # included. Each blockage is cut to the two rectangles of the die, less the
    # slots on its layer, and the two rectangles also go on the OVERLAP layer as
    # the block's outline.
    set handle [open $views/$design.lef]
    set lines [split [read -nonewline $handle] \n]
    close $handle
    set handle [open $views/$design.lef w]
    set in_obstruction 0
    set layer_name ""
    foreach line $lines {
        if {$line eq "  OBS"} {
            set in_obstruction 1
            puts $handle $line
            continue
        }
        if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;$} $line -> layer_name]} {
            puts $handle $line
            continue
        }
        if {$in_obstruction && [regexp {^(\s*)RECT\s+0 0 (\S+) (\S+) ;$} $line -> indent width height]} {
            set die_x [expr {round($width * $dbu)}]
            set die_y [expr {round($height * $dbu)}]
            set outline [list [list 0 0 $notch_x $die_y] [list $notch_x $notch_y $die_x $die_y]]
            set layer_slots [expr {[dict exists $slots $layer_name] ? [dict get $slots $layer_name] : {}}]
            foreach rectangle $outline {
                foreach piece [cut_slots $rectangle $layer_slots] {
                    puts $handle "${indent}RECT  [join [lmap value $piece {format %.3f [expr {$value / double($dbu)}]}]] ;"
                }
            }
            continue
        }
        if {$in_obstruction && $line eq "  END"} {
            puts $handle "    LAYER OVERLAP ;"
            foreach rectangle $outline {
                puts $handle "${indent}RECT  [join [lmap value $rectangle {format %.3f [expr {$value / double($dbu)}]}]] ;"
            }
            set in_obstruction 0
        }
        puts $handle $line
    }
    close $handle
}

# Input checks of the model against the session's path search, last since it
# changes the constraints (flow/top/model_checks.tcl)
source flow/top/model_checks.tcl
correct_input_checks $views/${design}_${mode}_$corner.lib
