source $::env(SETTINGS)
set build $::env(BUILD_DIR)
set_thread_count $threads
read_db $build/1_floorplan.odb
source $build/floorplan/plan.tcl

# Supply nets
source flow/common/supply_nets.tcl

# Top grid
# Metal5 has no straps of the top's own. Joined to TopMetal1 alone, they fed
# no cell, and the three across the FIFO logic channel took 18 of its 246
# Metal5 tracks, where every SRAM net leaves it sideways.
# TopMetal2 runs over the whole die and carries the partitions' supply, so it
# takes as much of the layer as its 70% density limit allows. The kit's TM2.bR
# wants 5 um between TopMetal2 lines where one is wider than 5 um and they run
# side by side for more than 50 um, which the technology LEF does not check.
# Every strap here is 20 um wide and runs the full width: VDD and VSS alternate
# at 32 um and leave 12 um, and the layer is 62.5% covered.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
    -offset $topmetal1_strap_offset
add_pdn_stripe -grid top -layer TopMetal2 -width $topmetal2_strap_width -pitch $topmetal2_strap_pitch \
    -offset $topmetal2_strap_offset
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Partitions
# Their supply pins are TopMetal1 straps, reached from the TopMetal2 above.
define_pdn_grid -name partitions -macro -cells $partition_design -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# FIFO SRAMs
# VDD! covers only the 39 um next to the pin edge and VDDARRAY! the rest, so the
# Metal5 straps over each macro repeat every 20 um to reach both.
define_pdn_grid -name fifo_srams -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary \
    -halo $macro_halo
add_pdn_stripe -grid fifo_srams -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset $sram_strap_offset
add_pdn_connect -grid fifo_srams -layers {Metal4 Metal5}
add_pdn_connect -grid fifo_srams -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# TopMetal2 slivers
# pdngen leaves a 2.5 um TopMetal2 line, with its vias, in the channel between
# the left column's partitions, 4.5 um from the full straps on either side. That
# breaks TM2.bR and carries nothing that the straps do not, so it is removed.
set strap_units [expr {round($topmetal2_strap_width * [[ord::get_db_block] getDbUnitsPerMicron])}]
foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        set slivers {}
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} continue
            set width [expr {min([$wire getDX], [$wire getDY])}]
            if {$width < $strap_units} {
                lappend slivers [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
                odb::dbSBox_destroy $wire
            }
        }
        foreach wire [$swire getWires] {
            if {![$wire isVia]} continue
            foreach box $slivers {
                lassign $box x0 y0 x1 y1
                if {[$wire xMin] >= $x0 && [$wire xMax] <= $x1 && [$wire yMin] >= $y0 && [$wire yMax] <= $y1} {
                    odb::dbSBox_destroy $wire
                    break
                }
            }
        }
        puts "grid: $net_name lost [llength $slivers] TopMetal2 slivers"
    }
}

# Supply taps
# Five taps a rail: three on the top edge, at a sixth, a half and five sixths
# of the die width, and two on the left edge, on TopMetal2 straps beside the
# left column's partitions. The grid trims each strap back to its last via,
# so a tap runs from the end of its strap out to the die edge, with strap
# metal drawn under it.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die_right [[$block getDieArea] xMax]
set die_top [[$block getDieArea] yMax]
set reach [expr {round($topmetal2_strap_pitch * $units)}]
set depth [expr {round($tap_depth * $units)}]

proc strap_boxes {net_name layer_name} {
    set boxes {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name} {
                lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    return $boxes
}

proc nearest {boxes axis target} {
    set best {}
    foreach box $boxes {
        set centre [expr {([lindex $box $axis] + [lindex $box [expr {$axis + 2}]]) / 2}]
        set distance [expr {abs($centre - $target)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $box
            set best_distance $distance
        }
    }
    return $best
}

proc add_tap {net_name layer_name x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set net [$block findNet $net_name]
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
        $bterm setSpecial
    }
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
    odb::dbSBox_create [lindex [[$block findNet $net_name] getSWires] 0] $layer $x0 $y0 $x1 $y1 STRIPE
    puts [format "grid: %s tap on %s at (%.2f, %.2f)" $net_name $layer_name \
        [expr {($x0 + $x1) / 2.0 / $::units}] [expr {($y0 + $y1) / 2.0 / $::units}]]
}

# Top edge on TopMetal1
# The top has TopMetal1 straps only over the top region and the spine. A
# target with no strap of either rail within one strap pitch lies over P3 and
# is left to TopMetal2.
set topmetal1_pitch [expr {round($topmetal1_strap_pitch * $units)}]
foreach net {VDD VSS} {
    set top_straps($net) [lmap box [strap_boxes $net TopMetal1] {
        if {[lindex $box 3] < $die_top - $reach} continue
        set box
    }]
}
set topmetal2_targets {}
foreach sixths {1 3 5} {
    set target [expr {$sixths * $die_right / 6}]
    set taps {}
    foreach net {VDD VSS} {
        set strap [nearest $top_straps($net) 0 $target]
        lassign $strap x0 - x1 y1
        if {abs(($x0 + $x1) / 2 - $target) <= $topmetal1_pitch} {
            lappend taps [list $net $x0 [expr {$y1 - $depth}] $x1]
        }
    }
    if {[llength $taps] < 2} {
        lappend topmetal2_targets $target
        continue
    }
    foreach tap $taps {
        lassign $tap net x0 y0 x1
        add_tap $net TopMetal1 $x0 $y0 $x1 $die_top
    }
}

# Top edge on TopMetal2
# TopMetal2 runs parallel to the top edge, so only the rail with the outermost
# strap can reach the edge directly. The inner rail's tap runs up from its own
# strap through a gap cut in the outer strap, and the outer rail's vias in
# that gap go with it. The gap keeps the straps' 12 um spacing on either side
# of the tap. The inner tap stays on the 40 um grid of its rail's TopMetal1
# straps, like that rail's other top-edge taps, and the outer tap lies half a
# TopMetal2 pitch to its right, next to the gap.
set tap_width [expr {round($topmetal2_strap_width * $units)}]
set strap_step [expr {round($topmetal2_strap_pitch / 2 * $units)}]
set spacing [expr {$strap_step - $tap_width}]
foreach target $topmetal2_targets {
    foreach net {VDD VSS} {
        set over [lmap box [strap_boxes $net TopMetal2] {
            if {[lindex $box 0] > $target || [lindex $box 2] < $target} continue
            set box
        }]
        set outermost($net) [lindex [lsort -integer -index 3 $over] end]
    }
    if {[lindex $outermost(VDD) 3] > [lindex $outermost(VSS) 3]} {
        lassign {VSS VDD} inner outer
    } else {
        lassign {VDD VSS} inner outer
    }

    lassign [lindex $top_straps($inner) 0] x0 - x1
    set grid_origin [expr {($x0 + $x1) / 2}]
    set inner_centre [expr {$grid_origin + round(double($target - $grid_origin) / $topmetal1_pitch) * $topmetal1_pitch}]
    set inner_left [expr {$inner_centre - $tap_width / 2}]
    set inner_right [expr {$inner_left + $tap_width}]
    set outer_left [expr {$inner_left + $strap_step}]

    # Gap in the outer strap
    set gap_left [expr {$inner_left - $spacing}]
    set gap_right [expr {$inner_right + $spacing}]
    lassign $outermost($outer) - strap_bottom - strap_top
    set cut_vias 0
    foreach swire [[$block findNet $outer] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire xMax] <= $gap_left || [$wire xMin] >= $gap_right
                    || [$wire yMax] <= $strap_bottom || [$wire yMin] >= $strap_top} continue
            if {[$wire isVia]} {
                odb::dbSBox_destroy $wire
                incr cut_vias
                continue
            }
            set layer [$wire getTechLayer]
            if {[$layer getName] ne "TopMetal2"} continue
            set type [$wire getWireShapeType]
            lassign [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] x0 y0 x1 y1
            odb::dbSBox_destroy $wire
            if {$x0 < $gap_left} {
                odb::dbSBox_create $swire $layer $x0 $y0 $gap_left $y1 $type
            }
            if {$x1 > $gap_right} {
                odb::dbSBox_create $swire $layer $gap_right $y0 $x1 $y1 $type
            }
        }
    }
    puts "grid: $outer strap cut from [expr {$gap_left / double($units)}] to [expr {$gap_right / double($units)}],\
        $cut_vias vias removed"

    add_tap $inner TopMetal2 $inner_left [expr {[lindex $outermost($inner) 3] - $depth}] $inner_right $die_top
    add_tap $outer TopMetal2 $outer_left [expr {$strap_top - $depth}] [expr {$outer_left + $tap_width}] $die_top
}

# Left edge
lassign $floorplan(partition_size) - partition_height
foreach index {1 2} {
    set target [expr {round(([lindex $floorplan(partition,$index) 1] + $partition_height / 2) * $units)}]
    foreach net {VDD VSS} {
        set straps [lmap box [strap_boxes $net TopMetal2] {
            if {[lindex $box 0] > $reach} continue
            set box
        }]
        lassign [nearest $straps 1 $target] x0 y0 - y1
        add_tap $net TopMetal2 0 $y0 [expr {$x0 + $depth}] $y1
    }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_grid.odb
write_def $build/2_grid.def
