source $::env(SETTINGS)
set build $::env(BUILD_DIR)
set_thread_count $threads

# Libraries
# The platform's technology LEF names the via rules that sign-off reads the
# DEF with; the two-port SRAM is only in the kit.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef
source flow/common/libraries.tcl

# Netlist
read_verilog $build/synth/$design.v
link_design $design

# Die, rows and SRAM rows
source $build/floorplan/plan.tcl
source flow/common/tracks.tcl

# Keep-outs
# Cutting the rows around each SRAM keeps cells off its pin edge and sides.
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Dead end between the south SRAMs
# Wires of cells between the two south SRAMs can leave only upwards, past the
# SRAMs' pin edges. Filled to the core's density, the front ends' tap
# multiplexers crowded its mouth and overflowed the vertical layers there, so
# the placer may fill it only partly.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set south {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MX"} {
        lappend south [list [$inst getBBox] [[$inst getBBox] xMin]]
    }
}
lassign [lmap entry [lsort -integer -index 1 $south] {lindex $entry 0}] left right
create_blockage -max_density $south_gap_density -region [list \
    [expr {[$left xMax] / double($units) + $macro_halo_x}] [expr {[$left yMin] / double($units)}] \
    [expr {[$right xMin] / double($units) - $macro_halo_x}] [expr {[$left yMax] / double($units)}]]

# Pins
source $build/floorplan/pins.tcl

# Routing layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer

report_design_area
write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
