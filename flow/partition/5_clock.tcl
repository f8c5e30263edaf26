source flow/partition/level.tcl
set stage_input 4_place
source flow/common/session.tcl

# Clock tree
# The flow SDC's negative latency on the SRAM clock pins is built as an early
# branch. Leaves drive at most eight pins, the cells' fanout limit.
source tools/layout.tcl
build_clock_tree -sink_clustering_size $clock_cluster_size
report_cts -out_file $reports/clock_tree.rpt
set ::clock_tree_built 1

source flow/common/clock.tcl

# Latency and skew
report_clock_latency
report_clock_skew
