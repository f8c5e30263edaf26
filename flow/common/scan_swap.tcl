source $::env(SETTINGS)
set build $::env(BUILD_DIR)
set_thread_count $threads
read_db $build/2_grid.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_sdfbbp_1 sg13g2_sdfbbp_1
}
set scan_enable [[$block findBTerm scan_en] getNet]

source flow/common/scan.tcl

# Flops kept plain
# Besides the reset drivers, the settings may name clock ports whose flops stay
# plain (the TAP's tck) and instances (synchronizer stages of resets and test
# controls).
set plain_clocks [expr {[info exists scan_plain_clocks] ? [split $scan_plain_clocks ,] : {}}]
set plain_patterns [expr {[info exists scan_plain_instances] ? [split $scan_plain_instances ,] : {}}]
proc keep_plain {flop} {
    if {[drives_reset $flop]} {
        return "drives a reset"
    }
    if {[clock_port $flop] in $::plain_clocks} {
        return "clocked by [clock_port $flop]"
    }
    foreach pattern $::plain_patterns {
        if {[string match $pattern [$flop getName]]} {
            return "synchronizer $pattern"
        }
    }
    return ""
}

# Scan flops
# A swapped flop takes the place of the plain one in its fence group, if any.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} continue
    set reason [keep_plain $inst]
    if {$reason ne ""} {
        lappend kept [list [$inst getName] $reason]
        continue
    }
    set name [$inst getName]
    set twin [dict get $scan_twins $master_name]
    if {$twin eq $master_name} {
        set scan_flop $inst
    } else {
        set group [$inst getGroup]
        set scan_flop [odb::dbInst_create $block [$db findMaster $twin] "${name}__scan"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        odb::dbInst_destroy $inst
        $scan_flop rename $name
        if {$group ne "NULL"} {
            $group addInst $scan_flop
        }
    }
    set scan_pin [$scan_flop findITerm SCE]
    if {[$scan_pin getNet] ne "NULL"} { $scan_pin disconnect }
    $scan_pin connect $scan_enable
    incr swapped
}

# Clock gates open during shift
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        set test_enable [$inst findITerm SCE]
        if {[$test_enable getNet] ne "NULL"} { $test_enable disconnect }
        $test_enable connect $scan_enable
        incr gates
    }
}

# Tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match "sg13g2_tie*" [[$inst getMaster] getName]]} continue
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] <= 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}
global_connect

puts "scan: $swapped flops swapped, [llength $kept] kept plain, $gates clock gates on scan_en"
foreach entry $kept {
    lassign $entry name reason
    puts "scan: kept plain $name ($reason)"
}

write_db $build/3_scan.odb
write_def $build/3_scan.def
