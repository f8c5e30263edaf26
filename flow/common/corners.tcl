# Timing views of the slow and the fast corner in one session, for the stages
# that build the tree and repair hold. Cells and SRAMs come from the same
# places as in libraries.tcl.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
define_corners slow fast
foreach {corner cell_corner sram_corner} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner.lib
    read_liberty -corner $corner $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib
    read_liberty -corner $corner $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_$sram_corner.lib
}

# Wire parasitics
# With the extraction rules read, estimates foretell extraction.
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
