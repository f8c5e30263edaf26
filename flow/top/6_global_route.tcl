source flow/top/level.tcl
set ::clock_tree_built 1
set stage_input 5_clock
source flow/common/session.tcl

# Antenna diodes at the partitions
# The partitions' abstract carries no antenna values, so a wire into a
# partition input, or out of an output to a gate here, can break the rule in
# the merged GDS while the check here passes. Each partition input and each
# gate that a partition drives gets a diode beside it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
proc add_diode {net place} {
    global block diode_master diodes
    set diode [odb::dbInst_create $block $diode_master "partition_diode_$diodes"]
    incr diodes
    [$diode findITerm A] connect $net
    $diode setLocation {*}$place
    $diode setPlacementStatus PLACED
}
proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne $partition_design} continue
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[$iterm isInputSignal]} {
            add_diode $net [centre [$iterm getBBox]]
        } elseif {[$iterm isOutputSignal]} {
            foreach sink [$net getITerms] {
                if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
                    add_diode $net [centre [[$sink getInst] getBBox]]
                }
            }
        }
    }
}
puts "global route: $diodes diodes at the partitions"
global_connect
detailed_placement
check_placement -verbose

source flow/common/global_route.tcl
