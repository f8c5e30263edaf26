# Scan chains, stitched by location after global placement
source flow/common/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Scan flops in order
# Flops of one clock come together, each clock's in serpentine order over
# horizontal bands, so that consecutive flops are neighbours. The clocks follow
# the order of the settings, so a segment changes clock at most once.
set band [expr {round($scan_band_height * $units)}]
set clocks [split $scan_clocks ,]
set by_clock [dict create]
foreach inst [$block getInsts] {
    if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} continue
    set clock [clock_port $inst]
    if {$clock ni $clocks} {
        error "scan: [$inst getName] is clocked by '$clock', which scan_clocks does not name"
    }
    lassign [$inst getLocation] x y
    set stripe [expr {$y / $band}]
    dict lappend by_clock $clock [list $stripe [expr {$stripe % 2 ? -$x : $x}] $inst]
}
set ordered {}
foreach clock $clocks {
    if {![dict exists $by_clock $clock]} continue
    foreach entry [lsort -integer -index 1 [lsort -integer -index 0 [dict get $by_clock $clock]]] {
        lappend ordered [lindex $entry 2]
    }
}

# Segments of equal length, to within one flop
set segments {}
set total [llength $ordered]
for {set index 0} {$index < $scan_segments} {incr index} {
    set first [expr {$index * $total / $scan_segments}]
    set last [expr {($index + 1) * $total / $scan_segments - 1}]
    lappend segments [lrange $ordered $first $last]
}

# Chain heads and tails
# In the partition, chain i enters at scan_in[i] and leaves at scan_out[i]. At
# the top, chain i first runs through segment i mod 4 of partition i div 4 and
# then through top segment i to scan_out[i]. The partitions' scan inputs so
# stay on the top's scan_in pins, as the RTL connects them, and the top
# proves against its RTL with the partition as a black box.
proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set heads {}
for {set index 0} {$index < $scan_segments} {incr index} {
    if {$scan_entry eq "ports"} {
        set bterm [$block findBTerm "scan_in\[$index\]"]
        lappend heads [list [$bterm getNet] [centre [$bterm getBBox]] NULL]
    } else {
        set partition [$block findInst "u_partition[expr {$index / 4}]"]
        set iterm [$partition findITerm "scan_out\[[expr {$index % 4}]\]"]
        lappend heads [list [$iterm getNet] [centre [$iterm getBBox]] [[$partition findITerm clk] getNet]]
    }
}

# Each head takes the nearest segment that is left, entered from its nearer end.
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
set chains {}
set free $segments
foreach head $heads {
    lassign $head head_net head_place head_clock
    set best {}
    for {set position 0} {$position < [llength $free]} {incr position} {
        set segment [lindex $free $position]
        foreach end {0 end} {
            set gap [distance $head_place [centre [[lindex $segment $end] getBBox]]]
            if {$best eq {} || $gap < [lindex $best 0]} {
                set best [list $gap $position $end]
            }
        }
    }
    lassign $best - position end
    set segment [lindex $free $position]
    set free [lreplace $free $position $position]
    if {$end eq "end"} {
        set segment [lreverse $segment]
    }
    lappend chains [list $head_net $head_clock $segment]
}

# Lockup latch
# One sits where a chain leaves a partition and where it changes clock. It is
# clocked by the launching side's clock and is open while that clock is low,
# which gives shift half a cycle of hold across separate clock trees. Its
# reset is tied off.
set lockups 0
proc lockup {data_net clock_net place} {
    global block db lockups
    set name "scan_lockup_$lockups"
    incr lockups
    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "${name}_tie"]
    set reset [odb::dbNet_create $block "${name}_reset"]
    set output [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm D] connect $data_net
    [$latch findITerm GATE_N] connect $clock_net
    [$latch findITerm RESET_B] connect $reset
    [$tie findITerm L_HI] connect $reset
    [$latch findITerm Q] connect $output
    lassign $place x y
    foreach inst [list $latch $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    return $output
}

proc output_net {flop} {
    set pin [$flop findITerm Q]
    if {[$pin getNet] eq "NULL"} {
        $pin connect [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    }
    return [$pin getNet]
}

# Constant drivers of the old tails
# The RTL ties the partition's scan outputs low, and placement may have
# buffered those ties. Once a tail pin moves to its chain, the cells that
# drove it alone go.
proc remove_dead {net} {
    if {[$net getBTermCount] > 0} return
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        set driver [$iterm getInst]
    }
    set inputs {}
    if {$driver ne "NULL"} {
        set master [[$driver getMaster] getName]
        if {![string match "sg13g2_tie*" $master] && ![string match "sg13g2_buf_*" $master]} return
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dead $input
    }
}

# Stitching
set lengths {}
for {set index 0} {$index < [llength $chains]} {incr index} {
    lassign [lindex $chains $index] net partition_clock segment
    if {$partition_clock ne "NULL"} {
        set net [lockup $net $partition_clock [centre [[lindex $segment 0] getBBox]]]
    }
    set previous ""
    foreach flop $segment {
        if {$previous ne "" && [clock_port $previous] ne [clock_port $flop]} {
            set clock_net [[$block findBTerm [clock_port $previous]] getNet]
            set net [lockup $net $clock_net [centre [$previous getBBox]]]
        }
        set data [$flop findITerm SCD]
        if {[$data getNet] ne "NULL"} { $data disconnect }
        $data connect $net
        set net [output_net $flop]
        set previous $flop
    }
    set tail [$block findBTerm "scan_out\[$index\]"]
    set old [$tail getNet]
    $tail connect $net
    remove_dead $old
    lappend lengths [llength $segment]
}
global_connect
puts "scan: [llength $chains] chains of [lsort -integer -unique $lengths] flops, $lockups lockup latches"
