source flow/top/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $threads
read_db $build/4_place.odb
source flow/common/corners.tcl
read_liberty -corner slow $::env(PARTITION_VIEWS)/dpp_partition_slow.lib
read_liberty -corner fast $::env(PARTITION_VIEWS)/dpp_partition_fast.lib
source flow/common/stage_report.tcl
source flow/common/clock_report.tcl
source tools/layout.tcl
read_constraints constraints/moraine_dpp/func.sdc flow/top/flow.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Clock trees
# The FIFO SRAMs' clock pins carry the flow SDC's negative latency, which is
# built as an early branch. The partitions' clock pins are balanced against
# the insertion delay of their timing views.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] \
    -filter "lib_pin_name =~ *CLK"]
build_clock_tree -sink_clustering_size $clock_cluster_size
report_cts -out_file $reports/clock_tree.rpt

# axil_clk against clk
# The tree builder balances each clock on its own, and the axil_clk tree ends
# well ahead of the clk tree, whose depth the partitions set. Every crossing
# into clk would then need hold buffers. Buffers go in front of the axil_clk
# tree, one at a time at its port, until its registers' mean arrival is
# within half a buffer of clk's at the slow corner.
set ::clock_tree_built 1
estimate_parasitics -placement
proc axil_lag {} {
    expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axil_clk slow]}
}
set block [ord::get_db_block]
set axil_port [$block findBTerm axil_clk]
set port_box [$axil_port getBBox]
set port_place [list [expr {[$port_box xCenter] / 1000.0}] [expr {[$port_box yCenter] / 1000.0 - 10.0}]]
set lag [axil_lag]
puts "clock: axil_clk ends [format %.3f $lag] ns ahead of clk"
proc remove_delay {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    foreach sink [$output getITerms] {
        if {[$sink getInst] ne $buffer} {
            $sink disconnect
            $sink connect $input
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}
set delays 0
while {$delays < $axil_delay_limit} {
    set buffer [insert_buffer -buffer_cell $axil_delay_cell -net [[$axil_port getNet] getName] \
        -location $port_place -buffer_name axil_delay -net_name axil_delay]
    estimate_parasitics -placement
    set new_lag [axil_lag]
    if {abs($new_lag) >= abs($lag)} {
        remove_delay [$block findInst [get_full_name $buffer]]
        estimate_parasitics -placement
        break
    }
    set lag $new_lag
    incr delays
}
puts "clock: $delays buffers ahead of axil_clk, which now ends [format %.3f $lag] ns ahead of clk"

# SRAM clock lead
# The tree builder aims the FIFO SRAMs' leaf at the flow SDC's latency, but the
# register tree can settle later than it planned and leave the lead at the
# bottom of its range. While the lead is short of the target, the SRAM clock
# pins move to the net above their leaf buffer, one level at a time, and a
# move that takes the lead further from the target is undone.
proc sram_lead {} {
    global sram_clock_pins
    set times {}
    dict for {pin time} [dict get [::clock_arrival::sinks clk] slow] {
        if {$pin ni $sram_clock_pins} {
            lappend times $time
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set arrivals [lmap pin $sram_clock_pins {clock_arrival $pin clk slow}]
    expr {$mean - [tcl::mathfunc::max {*}$arrivals]}
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
set sram_iterms {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        lappend sram_iterms [$inst findITerm A_CLK] [$inst findITerm A_BIST_CLK]
    }
}
set lead [sram_lead]
puts "clock: FIFO SRAM clock lead [format %.3f $lead] ns after the tree"
while {$lead < $sram_clock_advance} {
    set moves {}
    foreach iterm $sram_iterms {
        set leaf [$iterm getNet]
        set buffer [net_driver $leaf]
        if {$buffer eq "" || [[$buffer getMaster] getType] ne "CORE"} {
            break
        }
        lappend moves $iterm $leaf
        $iterm disconnect
        $iterm connect [[$buffer findITerm A] getNet]
    }
    estimate_parasitics -placement
    set new_lead [sram_lead]
    if {[llength $moves] < 2 * [llength $sram_iterms]
            || abs($new_lead - $sram_clock_advance) >= abs($lead - $sram_clock_advance)} {
        foreach {iterm leaf} $moves {
            $iterm disconnect
            $iterm connect $leaf
        }
        estimate_parasitics -placement
        break
    }
    foreach leaf [lsort -unique [dict values $moves]] {
        set buffer [net_driver $leaf]
        if {$buffer ne "" && [llength [$leaf getITerms]] == 1} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $leaf
        }
    }
    set lead $new_lead
}
puts "clock: FIFO SRAM clock lead [format %.3f $lead] ns"

# Constraints on the built trees
read_constraints constraints/moraine_dpp/func.sdc flow/top/flow.sdc
estimate_parasitics -placement

# Repair
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Timing at both corners
estimate_parasitics -placement
report_clock_latency -include_internal_latency
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 30 -fields {slew cap fanout} -digits 3 \
        > $reports/clock_setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 30 -digits 3 > $reports/clock_hold_$corner.rpt
    puts "clock: $corner setup [format %.3f [worst_slack -max -scene $corner]] hold [format %.3f [worst_slack -min -scene $corner]]"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/clock_electrical.rpt
report_tns
report_design_area
set sram_clock [write_clock_report $reports/clock_arrival.rpt clk $sram_clock_pins \
    $sram_clock_lead_min $sram_clock_lead_max]
write_block_clock_report $reports/clock_arrival.rpt clk [get_pins u_partition*/clk] \
    [dict create slow $::env(PARTITION_VIEWS)/dpp_partition_slow.lib fast $::env(PARTITION_VIEWS)/dpp_partition_fast.lib]
write_clock_balance $reports/clock_arrival.rpt clk axil_clk

write_stage_report $reports/5_clock.gate clock $sram_clock
write_db $build/5_clock.odb
write_def $build/5_clock.def
