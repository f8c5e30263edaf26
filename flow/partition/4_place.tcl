source $::env(SETTINGS)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $threads
read_db $build/3_scan.odb
source flow/common/libraries.tcl
source flow/common/stage_report.tcl
read_constraints constraints/dpp_partition/func.sdc flow/partition/flow.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Routing supply
# The congestion report below derates the layers as the global route does.
set_global_routing_layer_adjustment Metal2 $route_adjustment_metal2
set_global_routing_layer_adjustment Metal3 $route_adjustment_metal3
set_global_routing_layer_adjustment Metal4-$max_routing_layer $route_adjustment_upper

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Scan chains
source flow/common/scan_stitch.tcl

# Port buffers
# Every switching port meets a buffer before any logic, as sign-off asks. The
# buffers are kept from later repairs, which otherwise hung part of rst_n's
# load straight on the port.
buffer_ports
source flow/common/port_buffers.tcl
keep_port_buffers

# SRAM read registers at the pins
# Each register that takes an SRAM output goes to the first free row in front
# of its pin, with any buffer that timing-driven placement put on the way,
# because the read path has only a few tenths of a nanosecond to spare and
# global placement pulls these registers towards their readers.
set block [ord::get_db_block]
set moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    if {[$macro getOrient] eq "R0"} {
        set y [expr {[$box yMin] - round(($macro_halo_y + $row_height) * 1000)}]
    } else {
        set y [expr {[$box yMax] + round($macro_halo_y * 1000)}]
    }
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set x [[$iterm getBBox] xCenter]
        set nets [list [$iterm getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} continue
                set cell [$sink getInst]
                set master [[$cell getMaster] getName]
                if {[string match "sg13g2_buf_*" $master]} {
                    lappend nets [[$cell getFirstOutput] getNet]
                } elseif {[[$sink getMTerm] getName] ne "D"} {
                    continue
                }
                $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $y
                $cell setPlacementStatus PLACED
                incr moved
            }
        }
    }
}
puts "place: $moved SRAM read registers and their buffers moved to the pins"

# Spare cells
if {[info exists spare_distance]} {
    source flow/common/spares.tcl
}

source flow/common/place_repair.tcl

# Congestion
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt

write_stage_report $reports/4_place.gate place
write_db $build/4_place.odb
write_def $build/4_place.def
write_verilog $build/4_place.v
