source $::env(SETTINGS)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $threads
read_db $build/3_scan.odb
source $build/floorplan/plan.tcl
source flow/common/libraries.tcl
read_liberty $::env(PARTITION_VIEWS)/${partition_design}_slow.lib
source flow/common/stage_report.tcl
read_constraints constraints/moraine_dpp/func.sdc flow/top/flow.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Routing supply seen by the placer
# Pin access and the rails' vias take most of Metal2 and Metal3, so the placer
# judges congestion with those layers derated.
set_global_routing_layer_adjustment Metal2 $route_adjustment_metal2
set_global_routing_layer_adjustment Metal3 $route_adjustment_metal3
set_global_routing_layer_adjustment Metal4-$max_routing_layer $route_adjustment_upper

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Scan chains
source flow/common/scan_stitch.tcl

# Port buffers
# Every switching port meets a buffer before any logic, as sign-off asks, and
# the buffers are kept from later repairs. A buffer that feeds a fenced
# register joins its fence: the ADC ports' buffers otherwise stood outside the
# column beside the notch, and their wires crowded its corner past the
# routing tracks.
buffer_ports
source flow/common/port_buffers.tcl
foreach buffer [keep_port_buffers] {
    foreach sink [[[$buffer getFirstOutput] getNet] getITerms] {
        set group [[$sink getInst] getGroup]
        if {$group ne "NULL" && [$buffer getGroup] eq "NULL"} {
            $group addInst $buffer
        }
    }
}

# Spare cells
if {[info exists spare_distance]} {
    source flow/common/spares.tcl
}

source flow/common/place_repair.tcl

# Paths at the partitions
report_checks -to [get_pins u_partition*/*] -group_path_count 12 -format end -digits 3 > $reports/place_boundary.rpt
report_checks -from [get_pins u_partition*/*] -group_path_count 12 -format end -digits 3 >> $reports/place_boundary.rpt

# Utilization by region
# Cells count where their centre lies; the FIFO SRAMs count in the top region,
# whose rows they displace. The spine opening beside the top region counts
# with it, and the route channels count nowhere.
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set regions [open $reports/place_regions.rpt w]
puts $regions [format "%-14s %12s %12s %12s %8s" region rows_um2 cells_um2 srams_um2 util_%]
foreach region {top_region spine_columns strip_rows adc_column} {
    set rows 0.0
    set cells 0.0
    set srams 0.0
    foreach region_box $floorplan(region,$region) {
        set box [lmap value $region_box {expr {round($value * $units)}}]
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            set rows [expr {$rows + [overlap $box [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]]}]
        }
        foreach inst [$block getInsts] {
            set inst_box [$inst getBBox]
            set area [expr {double([$inst_box getDX]) * [$inst_box getDY]}]
            if {[[$inst getMaster] isBlock]} {
                if {[[$inst getMaster] getName] ne $partition_design} {
                    set srams [expr {$srams + [overlap $box [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]]}]
                }
                continue
            }
            set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
            set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set cells [expr {$cells + $area}]
            }
        }
    }
    set scale [expr {double($units) * $units}]
    puts $regions [format "%-14s %12.0f %12.0f %12.0f %8.1f" $region [expr {$rows / $scale}] [expr {$cells / $scale}] \
        [expr {$srams / $scale}] [expr {100.0 * ($cells + $srams) / ($rows + $srams)}]]
}
close $regions

# Congestion
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt

write_stage_report $reports/4_place.gate place
write_db $build/4_place.odb
write_def $build/4_place.def
write_verilog $build/4_place.v
