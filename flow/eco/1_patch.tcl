# Functional patch on the release's filled database: new cells placed in free
# sites near their logic, new registers clocked from the nearest leaf of their
# own clock and stitched into the nearest scan chain. Every release cell keeps
# its place; only fillers give way.
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set release $::env(RELEASE_DIR)
source flow/$level/settings.tcl
source flow/eco/eco.tcl
set_thread_count $threads
read_db $release/9_fill.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/patch $build/reports

# Patch file
set cells {}
set registers {}
set connections {}
set rewires {}
set clock_roots [dict create]
set leaves [dict create]
set spares [dict create]
set handle [open $build/patch/patch.txt]
while {[gets $handle line] >= 0} {
    if {[string match #* $line] || $line eq ""} {
        continue
    }
    set fields [lassign $line kind]
    switch $kind {
        cell {
            lappend cells $fields
        }
        register {
            lappend cells $fields
            lappend registers [lindex $fields 0]
        }
        connect {
            lappend connections $fields
        }
        rewire {
            lappend rewires $fields
        }
        clock {
            dict set clock_roots {*}$fields
        }
        leaf {
            dict lappend leaves [lindex $fields 1] [lindex $fields 0]
        }
        spare {
            dict lappend spares [lindex $fields 1] [lindex $fields 0]
        }
        default {
            error "eco: can't read the patch line '$line'"
        }
    }
}
close $handle
puts "eco: [llength $cells] cells ([llength $registers] registers), [llength $connections] connections, [llength $rewires] rewires"

# Fillers
# All come out for legalisation; those that no new cell covers go back under
# their own names afterwards.
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers

# Nets and cells
# The database keeps brackets of flattened names escaped.
proc database_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

set touched [dict create]
proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [database_name $name]]
    }
    dict set ::touched [$net getName] 1
    return $net
}

set new_cells {}
set function_of [dict create]
foreach entry $cells {
    lassign $entry name master_name function
    dict set function_of $name $function
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco: $name is already in the design"
    }
    set inst [odb::dbInst_create $block $master [database_name $name]]
    lappend new_cells [$inst getName]
}
foreach entry $connections {
    lassign $entry name pin net_name
    set iterm [[$block findInst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
    }
    $iterm connect [net_named $net_name]
}
foreach entry $rewires {
    lassign $entry name pin old_net net_name
    set iterm [[$block findInst $name] findITerm $pin]
    if {[string map {\\ {}} [[$iterm getNet] getName]] ne $old_net} {
        error "eco: $name/$pin is on [[$iterm getNet] getName], not $old_net"
    }
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect [net_named $net_name]
}

# Starting places
# Each new cell starts at the mean place of the placed cells that it shares
# nets with, in rounds, so that a chain of new cells follows its ends. Nets of
# more than 24 pins (resets, scan enable) pull no cell.
proc neighbours {inst {largest 24}} {
    set places {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $largest} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst && [$cell isPlaced]} {
                lappend places [$cell getLocation]
            }
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                lappend places [list [$box xMin] [$box yMin]]
            }
        }
    }
    return $places
}

proc move_to_mean {inst places} {
    set x 0
    set y 0
    foreach place $places {
        set x [expr {$x + [lindex $place 0]}]
        set y [expr {$y + [lindex $place 1]}]
    }
    $inst setLocation [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
}

set waiting $new_cells
for {set round 0} {$round < 20 && [llength $waiting] > 0} {incr round} {
    set next {}
    foreach name $waiting {
        set inst [$block findInst $name]
        set places [neighbours $inst]
        if {[llength $places] == 0 && $round > 10} {
            set places [neighbours $inst 100000]
        }
        if {[llength $places] == 0} {
            lappend next $name
            continue
        }
        move_to_mean $inst $places
        $inst setPlacementStatus PLACED
    }
    set waiting $next
}
if {[llength $waiting] > 0} {
    error "eco: no place found for [join $waiting {, }]"
}

# A few rounds more over every new cell, now that all have a place, draw the
# new cells of one cone together.
for {set round 0} {$round < 6} {incr round} {
    foreach name $new_cells {
        set inst [$block findInst $name]
        set places [neighbours $inst]
        if {[llength $places] > 0} {
            move_to_mean $inst $places
        }
    }
}

proc distance {inst x y} {
    lassign [$inst getLocation] left bottom
    return [expr {abs($left - $x) + abs($bottom - $y)}]
}

# Spares
# A release gate that the patch left without loads takes the place of a new
# gate of the same function within 40 um, so that fewer gates are added and
# fewer stay unused. Its old output net goes with its wire.
# Only a spare that drives nothing at all is taken, so that no other spare is
# left with an undriven input. Taking it frees the spares that fed it.
proc unloaded {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            return 0
        }
    }
    return 1
}

set reused 0
set reused_as [dict create]
set reuse_reach [expr {40 * $dbu}]
for {set pass 0} {$pass < 4} {incr pass} {
    foreach name $new_cells {
        if {$name in $registers || ![dict exists $function_of $name] || [dict exists $reused_as $name]} {
            continue
        }
        set function [dict get $function_of $name]
        if {![dict exists $spares $function]} {
            continue
        }
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        set best ""
        foreach spare_name [dict get $spares $function] {
            set spare [$block findInst $spare_name]
            if {![unloaded $spare]} {
                continue
            }
            set gap [distance $spare $x $y]
            if {$gap <= $reuse_reach && ($best eq "" || $gap < $best_gap)} {
                set best $spare_name
                set best_gap $gap
            }
        }
        if {$best eq ""} {
            continue
        }
        dict set spares $function [lsearch -all -inline -not -exact [dict get $spares $function] $best]
        set spare [$block findInst $best]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set spare_pin [$spare findITerm $pin]
            set old_net [$spare_pin getNet]
            $iterm disconnect
            $spare_pin disconnect
            if {$old_net ne "NULL"} {
                if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
                    dict unset touched [$old_net getName]
                    odb::dbNet_destroy $old_net
                } else {
                    dict set touched [$old_net getName] 1
                }
            }
            $spare_pin connect $net
        }
        odb::dbInst_destroy $inst
        dict set reused_as $name $best
        incr reused
    }
}
set kept {}
foreach name $new_cells {
    if {![dict exists $reused_as $name]} {
        lappend kept $name
    }
}
set new_cells $kept
puts "eco: $reused new gates placed on spare release gates, [llength $new_cells] cells added"

# Clocks
# A new register takes the nearest leaf net of its own clock with three sinks
# or fewer within 60 um, else four within 100 um, so that the leaf's slew stays
# near what the tree left; failing that, the nearest with seven or fewer,
# below the fanout limit of 8.

proc nearest_leaf {root x y most} {
    set best ""
    set best_distance 0
    foreach leaf_name [dict get $::leaves $root] {
        set leaf [$::block findNet $leaf_name]
        if {[llength [$leaf getITerms]] - 1 > $most} {
            continue
        }
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                set gap [distance [$iterm getInst] $x $y]
                if {$best eq "" || $gap < $best_distance} {
                    set best $leaf
                    set best_distance $gap
                }
            }
        }
    }
    return [list $best $best_distance]
}

dict for {name root} $clock_roots {
    if {![dict exists $leaves $root]} {
        error "eco: no leaf of clock $root for $name"
    }
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    lassign [nearest_leaf $root $x $y 3] best best_distance
    if {$best eq "" || $best_distance > 60 * $dbu} {
        lassign [nearest_leaf $root $x $y 4] best best_distance
    }
    if {$best eq "" || $best_distance > 100 * $dbu} {
        lassign [nearest_leaf $root $x $y 7] best best_distance
    }
    if {$best eq ""} {
        error "eco: every leaf of clock $root is full"
    }
    [$inst findITerm CLK] connect $best
    dict set touched [$best getName] 1

    # The register is drawn two thirds of the way to the leaf's driver, so
    # that the leaf's wire and slew grow little.
    if {$best_distance > 10 * $dbu} {
        foreach iterm [$best getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] driver_x driver_y
                $inst setLocation [expr {($x + 2 * $driver_x) / 3}] [expr {($y + 2 * $driver_y) / 3}]
            }
        }
    }
    puts [format "eco: %s at (%.1f %.1f) clocked from %s, %.1f um from its driver" $name [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Scan chains
# The chains are followed from their scan inputs, so that each new register
# goes behind a chain register of the same clock net root, chosen among the
# nearest by the chain that has gained the fewest.
# The chain's next register, through buffers, inverter pairs and hold cells
# that repair put on the way.
proc successor {net {inverted 0} {depth 0}} {
    if {$depth > 40} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {!$inverted && ($pin eq "SCD" || ([string match sg13g2_dll* $master] && $pin eq "D"))} {
            return [$iterm getInst]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set next [successor [[$cell findITerm X] getNet] $inverted [expr {$depth + 1}]]
        } elseif {[string match sg13g2_inv_* $master]} {
            set next [successor [[$cell findITerm Y] getNet] [expr {!$inverted}] [expr {$depth + 1}]]
        } else {
            continue
        }
        if {$next ne ""} {
            return $next
        }
    }
    return ""
}

# A chain starts at a scan input, or where it leaves a hardened partition.
set chain_starts {}
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
        lappend chain_starts [$bterm getName] [$bterm getNet]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[string match scan_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend chain_starts "[$inst getName]/[[$iterm getMTerm] getName]" [$iterm getNet]
            }
        }
    }
}
set chain_of [dict create]
set chain_length [dict create]
foreach {chain start} $chain_starts {
    set inst [successor $start]
    set length 0
    while {$inst ne ""} {
        dict set chain_of [$inst getName] $chain
        incr length
        set inst [successor [[$inst findITerm Q] getNet]]
    }
    dict set chain_length $chain $length
}
puts "eco: chains [join [lmap {chain length} $chain_length {format %s=%d $chain $length}] {, }]"

set leaf_roots [dict create]
dict for {root nets} $leaves {
    foreach net $nets {
        dict set leaf_roots $net $root
    }
}
set gained [dict create]
dict for {chain length} $chain_length {
    dict set gained $chain 0
}
foreach name $registers {
    set inst [$block findInst $name]
    if {[$inst findITerm SCD] eq "NULL"} {
        puts "eco: $name stays out of the chains, as the release's registers of its clock do"
        continue
    }
    lassign [$inst getLocation] x y
    set clock [[$inst findITerm CLK] getNet]
    set candidates {}
    foreach other [$block getInsts] {
        set other_name [$other getName]
        if {![dict exists $chain_of $other_name] || $other_name in $registers} {
            continue
        }
        set other_clock_pin [$other findITerm CLK]
        if {$other_clock_pin eq "NULL"} {
            continue
        }
        set other_clock [$other_clock_pin getNet]
        if {$other_clock eq "NULL" || ![dict exists $leaf_roots [$other_clock getName]]
                || [dict get $clock_roots $name] ne [dict get $leaf_roots [$other_clock getName]]} {
            continue
        }
        if {[successor [[$other findITerm Q] getNet]] eq ""} {
            continue
        }
        lappend candidates [list [distance $other $x $y] $other]
    }
    set candidates [lrange [lsort -integer -index 0 $candidates] 0 19]
    set choice ""
    foreach candidate $candidates {
        set other [lindex $candidate 1]
        set chain [dict get $chain_of [$other getName]]
        if {$choice eq "" || [dict get $gained $chain] < [dict get $gained $choice_chain]} {
            set choice $other
            set choice_chain $chain
        }
    }
    if {$choice eq ""} {
        error "eco: no chain register near $name"
    }
    set link [[$choice findITerm Q] getNet]
    set next [successor $link]
    set next_pin [expr {[$next findITerm SCD] ne "NULL" ? "SCD" : "D"}]
    set output [[$inst findITerm Q] getNet]
    [$next findITerm $next_pin] disconnect
    [$next findITerm $next_pin] connect $output
    dict set touched [$output getName] 1
    [$inst findITerm SCD] connect $link
    [$inst findITerm SCE] connect [[$choice findITerm SCE] getNet]
    dict set touched [$link getName] 1
    dict set touched [[[$choice findITerm SCE] getNet] getName] 1
    dict set chain_of $name $choice_chain
    dict incr gained $choice_chain
    puts "eco: $name stitched behind [$choice getName] in $choice_chain"
}

# Legalisation
# Release cells are locked, so only the new ones move into free sites.
set release_status [dict create]
foreach inst [$block getInsts] {
    if {[$inst getName] ni $new_cells} {
        dict set release_status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
check_placement -verbose
dict for {name status} $release_status {
    [$block findInst $name] setPlacementStatus $status
}

# Supply
source flow/common/supply_nets.tcl
global_connect

# Fillers back
# A filler goes back under its own name where no new cell came; the gaps
# that the new cells left get fillers of their own.
set covered {}
foreach name $new_cells {
    set box [[$block findInst $name] getBBox]
    lappend covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
set given_way {}
foreach filler $fillers {
    lassign $filler name master_name x y orient
    set master [$db findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set top [expr {$y + [$master getHeight]}]
    set clear 1
    foreach box $covered {
        lassign $box left bottom box_right box_top
        if {$x < $box_right && $right > $left && $y < $box_top && $top > $bottom} {
            set clear 0
            break
        }
    }
    if {!$clear} {
        lappend given_way $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
filler_placement -prefix PATCH_FILLER_ [split $fill_cells ,]
global_connect
puts "eco: [llength $given_way] fillers gave way, $restored back in place"

# Outputs
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $release_status $name] && ![[$inst getMaster] isFiller]} {
        continue
    }
}
write_lines $build/patch/new_cells.txt $new_cells
write_lines $build/patch/touched_nets.txt [lsort [dict keys $touched]]
write_lines $build/patch/fillers_removed.txt $given_way
write_db $build/1_patch.odb
write_verilog $build/1_patch.v
puts "eco: [llength $new_cells] new cells, [dict size $touched] touched nets"
