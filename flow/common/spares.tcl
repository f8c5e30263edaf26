# Spare groups
# A spare that starts inside a fence joins the fence's group, or the
# legaliser would push it out.
proc spare_fence {inst} {
    set block [ord::get_db_block]
    lassign [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]] x y
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $group addInst $inst
                return
            }
        }
    }
}

# Each group's cells start side by side at its grid point, and the detailed
# placement after repair legalises them. Every input goes to the group's tie
# cells. Gates and ties are dont_touch so that repair keeps them as they are;
# the registers stay free, since the tree builder stops on a dont_touch
# register, and their tied clock keeps them out of the tree anyway.
proc place_spare_group {group items} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set tie_nets {}
    foreach item $items {
        lassign $item name master_name x y tie
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
        $inst setPlacementStatus PLACED
        spare_fence $inst
        if {$tie eq ""} {
            set net [odb::dbNet_create $block [string map {_tie_ _tie_net_} $name]]
            [$inst getFirstOutput] connect $net
            lappend tie_nets $net
            $inst setDoNotTouch 1
            continue
        }
        set net [$block findNet [string map {_tie_ _tie_net_} $tie]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            }
        }
        if {![string match "sg13g2_dfrbpq*" $master_name]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
}

set spare_plan $build/floorplan/spares.tcl
source $spare_plan
global_connect
puts "place: [llength [get_cells -quiet spare_*]] spare cells placed from $spare_plan"
