include = ["signoff/moraine_dpp.limits.toml", "signoff/moraine_dpp.common.toml"]
design = "eco/designs/moraine_dpp$rtl.json"
patience = 3

# The ECO's copy of the sources (make eco-source); -D rtl=_release pairs the
# release's RTL with the ECO's bench and runs.
[vars]
rtl = ""

# The ECO's filled layout (make eco-top-fill), from release 1.0's filled
# database, with the ECO's partition. Sign-off's extraction leaves out the
# fill, as for the release.
[files]
synth = "build/eco/top/synth/moraine_dpp.v"
def = "build/eco/top/final/moraine_dpp_filled.def"
gds = "build/eco/top/final/moraine_dpp_filled.gds"

[[macro]]
name = "dpp_partition"
lef = "build/eco/partition/views/dpp_partition.lef"
gds = "build/eco/partition/final/dpp_partition_filled.gds"
lib = { slow = "build/eco/partition/views/dpp_partition_slow.lib", typical = "build/eco/partition/views/dpp_partition_typ.lib", fast = "build/eco/partition/views/dpp_partition_fast.lib" }

# Every release cell stays where it is, and the clock tree keeps its cells and
# places. Fillers that made room for new cells are the only release cells that
# go, and the test control's new registers are the clock tree's only new sinks.
[frozen]
start = "build/top/final/moraine_dpp_filled.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_test_control.acknowledge_seen*", "u_test_control.refusal_wait*"]
reason = "the test control's new registers are clocked from the nearest tck leaves with room"

# The ECO's own targets. The patch stage's estimate: 10 cells and 16 nets
# touched. The route holds the clock nets, and the router moves about one
# neighbouring net for each one that it reroutes.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 40
