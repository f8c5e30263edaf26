# Synthesis of one level: gatesyn tools/synth.tcl TOP SDC OUT_DIR BLACK_BOXES SOURCE...
lassign $argv top sdc out_dir black_boxes
set sources [lrange $argv 4 end]
file mkdir $out_dir

# Libraries
# The slow corner comes first because it sets the units; SRAM views follow.
# Cell views are the flow platform's, as sign-off reads them. SRAM views come
# from the kit, because the platform's 512x64 view has a broken capacitance
# limit on its outputs.
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef

# Cells left to layout
# Scan flops are swapped in after the floorplan, delay cells are for hold
# repair, and the plain clock gate has no test enable for shift.
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_dlygate4sd* sg13g2_lgcp_1
    sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*}

set_thread_count 8

# Registers
# Every register of the RTL keeps its cell and name, so that the sign-off
# check on registers can follow the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates
set_clock_gating -cells sg13g2_slgcp_1

# Design
set box_options {}
foreach box [split $black_boxes ,] {
    lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize

# Results
write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate -path_count 20 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
