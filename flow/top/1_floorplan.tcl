source $::env(SETTINGS)
set build $::env(BUILD_DIR)
set views $::env(PARTITION_VIEWS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $threads

# Libraries
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $views/$partition_design.lef
source flow/common/libraries.tcl
read_liberty $views/${partition_design}_slow.lib

# Netlist
read_verilog $::env(TOP_NETLIST)
link_design $design
read_sdc constraints/moraine_dpp/func.sdc
source $build/floorplan/plan.tcl

# Outline
# The notch is cut from the die polygon. The core follows the die a row in from
# every horizontal edge, which keeps the outer rails inside the die, and no
# ring stands between the core and the ports and supply taps.
initialize_floorplan -site CoreSite -die_area $floorplan(die) -core_area $floorplan(core)
source flow/common/tracks.tcl

# The grid places its TopMetal2 straps on this layer's tracks.
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Partitions
foreach index {0 1 2 3} {
    lassign $floorplan(partition,$index) x y orientation
    place_macro -macro_name u_partition$index -location [list $x $y] -orientation $orientation -exact
}

# FIFO SRAMs
# Instance names sort event_fifo 0 ahead of event_fifo 1.
set fifo_cells [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *]
set fifo_names [lsort [lmap cell $fifo_cells {get_full_name $cell}]]
foreach index {0 1} name $fifo_names {
    lassign $floorplan(fifo,$index) x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# Keep-outs
# Cutting the rows around every macro keeps cells off its pin edge and sides.
# The channels between partitions get a blockage of their own, so that they
# stay free of cells whatever the halo.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach channel $floorplan(channels) {
    create_blockage -region $channel
}

# Routing channels
# The spine and the strip are sized for their wires. Their cells keep a column
# of rows along each partition edge and the strip's rows next to the notch,
# and the rest is closed to placement, so that the top's logic gathers in its
# own regions. The blockage is soft: the clock tree and repair may still put
# buffers there, as in any routing channel.
foreach channel $floorplan(route_channels) {
    create_blockage -region $channel -soft
}

# ADC port registers
# Each bank's port registers are fenced next to its ADC pins: channels 0-5 in a
# column of the spine beside the notch's left edge, channels 6-11 in the strip
# above the notch. The transport to the partitions then starts from a register
# and has the whole cycle.
proc fence {name box instance_pattern} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    lassign [lmap value $box {expr {round($value * $units)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $instance_pattern [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    if {$count == 0} {
        error "fence $name: no instance matches $instance_pattern"
    }
    puts "fence $name: $count registers"
}
fence adc_low $floorplan(adc_column) {u_adc_capture_low.*}
fence adc_high [lindex $floorplan(region,strip_rows) 0] {u_adc_capture_high.*}

# Pins
# The pin plan is off the routing grid: each pin moves to the nearest track
# along its edge and keeps its depth into the die.
source $build/floorplan/pins.tcl
proc nearest_track {layer value} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        set tracks [$grid getGridX]
    } else {
        set tracks [$grid getGridY]
    }
    set origin [lindex $tracks 0]
    set step [expr {[lindex $tracks 1] - $origin}]
    set units [$block getDbUnitsPerMicron]
    set index [expr {round(($value * $units - $origin) / double($step))}]
    return [expr {($origin + $index * $step) / double($units)}]
}
foreach place $pin_places {
    lassign $place name layer_name x y width height
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {[$layer getDirection] eq "VERTICAL"} {
        set x [nearest_track $layer $x]
    } else {
        set y [nearest_track $layer $y]
    }
    place_pin -pin_name $name -layer $layer_name -location [list $x $y] -pin_size [list $width $height]
}

# Routing layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer

report_design_area
write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
