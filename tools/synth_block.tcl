# Synthesis of one module on its own: gatesyn tools/synth_block.tcl TOP LIBERTY SDC OUT_DIR SOURCE...
# The register and clock gate settings are those of synth.tcl, so that the
# block's netlist has the structure it has inside its level.
lassign $argv top liberty sdc out_dir
set sources [lrange $argv 4 end]
file mkdir $out_dir

read_liberty $liberty
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_dlygate4sd* sg13g2_lgcp_1
    sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*}
set_thread_count 2

# Registers and clock gates
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells sg13g2_slgcp_1

# Design
read_rtl -top $top {*}$sources
read_sdc $sdc

synthesize

# Results
write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 10 > $out_dir/paths.rpt
