# Picture of a top stage from its DEF
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $::env(PARTITION_VIEWS)/dpp_partition.lef
read_def $build/$::env(STAGE).def

# The grid's and the routed layout's pictures show the metal, the placement's
# the cells alone.
switch $::env(STAGE) {
    2_grid {
        save_image -width 1600 $build/reports/$::env(STAGE).png
    }
    4_place {
        save_image -width 1600 -display_option {Layers/* false} $build/reports/$::env(STAGE).png
    }
    default {
        save_image -width 800 $build/reports/$::env(STAGE).png
    }
}
