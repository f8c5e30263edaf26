source $::env(SETTINGS)
set build $::env(BUILD_DIR)
set_thread_count $threads
read_db $build/1_floorplan.odb

# Supply nets
source flow/common/supply_nets.tcl

# Core grid
# The TopMetal1 straps are the block's supply pins; the top joins them from
# TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer] -max_columns $rail_via_columns

# SRAM grid
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 columns. Metal5
# straps across each macro pick up every column and reach the TopMetal1
# straps above.
define_pdn_grid -name sram -macro -voltage_domains CORE -grid_over_boundary \
    -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
add_pdn_stripe -grid sram -layer $sram_strap_layer -width $sram_strap_width \
    -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers [list Metal4 $sram_strap_layer]
add_pdn_connect -grid sram -layers [list $sram_strap_layer $strap_layer]

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_grid.odb
write_def $build/2_grid.def
