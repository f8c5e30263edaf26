source flow/top/level.tcl
set stage_input 4_place
source flow/common/session.tcl

# Clock trees
# The FIFO SRAMs' clock pins carry the flow SDC's negative latency, which is
# built as an early branch. The partitions' clock pins are balanced against
# the insertion delay of their timing views.
source tools/layout.tcl
build_clock_tree -sink_clustering_size $clock_cluster_size
report_cts -out_file $reports/clock_tree.rpt
set ::clock_tree_built 1

# axil_clk against clk
# The tree builder balances each clock on its own, and the axil_clk tree ends
# well ahead of the clk tree, whose depth the partitions set. Every crossing
# into clk would then need hold buffers. Buffers go in front of the axil_clk
# tree, one at a time at its port, until its registers' mean arrival is
# within half a buffer of clk's at the slow corner.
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

# SRAM clock advance
# The tree builder aims the FIFO SRAMs' leaf at the flow SDC's latency, but the
# register tree can settle later than it planned and leave the SRAMs' advance
# at the bottom of its range. While the advance is short of the target, the
# SRAM clock pins move to the net above their leaf buffer, one level at a time,
# and a move that takes the advance further from the target, or past the
# largest lead allowed less a margin for the repair that follows, is undone.
proc sram_advance {} {
    global sram_clock_pins
    set times [register_arrivals [::clock_arrival::sinks clk] slow $sram_clock_pins]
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
set advance [sram_advance]
puts "clock: FIFO SRAM clock advance [format %.3f $advance] ns after the tree"
while {$advance < $sram_clock_advance} {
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
    set new_advance [sram_advance]
    if {[llength $moves] < 2 * [llength $sram_iterms] || $new_advance > $sram_clock_lead_max - $sram_clock_lead_margin
            || abs($new_advance - $sram_clock_advance) >= abs($advance - $sram_clock_advance)} {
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
    set advance $new_advance
}
puts "clock: FIFO SRAM clock advance [format %.3f $advance] ns"

source flow/common/clock.tcl

# Latency and partition clocks
report_clock_latency -include_internal_latency
write_block_clock_report $reports/clock_arrival.rpt clk [get_pins u_partition*/clk] $block_views
write_clock_balance $reports/clock_arrival.rpt clk axil_clk
