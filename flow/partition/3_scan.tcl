source flow/partition/settings.tcl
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

# Reset drivers
# A flop whose output reaches an asynchronous reset pin, directly or through a
# few gates (the BIST hold and the test-mode mux), stays out of the chains:
# shifting through it would clear the core in the middle of a pattern.
proc drives_reset {flop} {
    set frontier [list $flop]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach sink [[$iterm getNet] getITerms] {
                    if {![$sink isInputSignal]} continue
                    set pin [[$sink getMTerm] getName]
                    if {$pin eq "RESET_B" || $pin eq "SET_B"} { return 1 }
                    set master [[$sink getInst] getMaster]
                    if {![$master isBlock] && ![string match "sg13g2_*df*" [$master getName]]} {
                        lappend next [$sink getInst]
                    }
                }
            }
        }
        set frontier $next
    }
    return 0
}

# Scan flops
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} continue
    if {[drives_reset $inst]} {
        lappend kept [$inst getName]
        continue
    }
    set name [$inst getName]
    set twin [dict get $scan_twins $master_name]
    if {$twin eq $master_name} {
        set scan_flop $inst
    } else {
        set scan_flop [odb::dbInst_create $block [$db findMaster $twin] "${name}__scan"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        odb::dbInst_destroy $inst
        $scan_flop rename $name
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

puts "scan: $swapped flops swapped, [llength $kept] reset drivers kept plain, $gates clock gates on scan_en"
foreach name $kept { puts "scan: kept plain $name" }

write_db $build/3_scan.odb
write_def $build/3_scan.def
