# Picture of a top stage from its DEF
source $::env(SETTINGS)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $::env(PARTITION_VIEWS)/$partition_design.lef
read_def $build/$::env(STAGE).def

# The grid's and the routed layout's pictures show the metal, the placement's
# and the global route's the cells alone, the latter over the whole die, on
# which the congestion picture's marks count.
switch $::env(STAGE) {
    2_grid {
        save_image -width 1600 $build/reports/$::env(STAGE).png
    }
    4_place {
        save_image -width 1600 -display_option {Layers/* false} $build/reports/$::env(STAGE).png
    }
    6_global_route {
        set block [ord::get_db_block]
        set units [$block getDbUnitsPerMicron]
        set die [$block getDieArea]
        set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($units)}}]
        save_image -area $area -width 800 -display_option {Layers/* false} $build/reports/$::env(STAGE).png
    }
    default {
        save_image -width 800 $build/reports/$::env(STAGE).png
    }
}
