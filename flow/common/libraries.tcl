# Timing views of one corner (slow unless CORNER says typ or fast). The cells
# come from the kit's flow platform, as sign-off reads them. The SRAMs come
# from the kit, because the platform's copy of the 512x64 view gives its
# outputs a capacitance limit of almost nothing.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_$sram_corner.lib

# Wire parasitics
# With the extraction rules read, estimates foretell extraction.
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
