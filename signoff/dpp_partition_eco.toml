include = ["signoff/dpp_partition.limits.toml", "signoff/dpp_partition.common.toml"]
design = "eco/designs/dpp_partition$rtl.json"

# The ECO's copy of the sources (make eco-source); -D rtl=_release pairs the
# release's RTL with the ECO's bench and runs.
[vars]
rtl = ""

# The ECO's filled layout (make eco-partition-fill), from release 1.0's filled
# database. Sign-off's extraction leaves out the fill, as for the release.
[files]
synth = "build/eco/partition/synth/dpp_partition.v"
def = "build/eco/partition/final/dpp_partition_filled.def"
gds = "build/eco/partition/final/dpp_partition_filled.gds"

# Every release cell stays where it is, and the clock tree keeps its cells and
# places. The fillers that made room for new cells are the only release cells
# that go, and the new registers are the clock tree's only new sinks.
[frozen]
start = "build/partition/final/dpp_partition_filled.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["g_channel*.u_trace.covered*", "g_channel*.u_trace.capture_held*",
          "g_channel*.u_trace.held_words*", "u_registers.capture_words*"]
reason = "the new registers of the trace settings and the re-arm check are clocked from the nearest leaves"

# The ECO's own targets. The patch stage's estimate: 1,228 gates, of which it
# placed 296 on release gates that the patch left unloaded, so 932 new cells,
# and 2,330 nets touched. Repair of the changed paths may add a third again,
# and the router moves about one neighbouring net for every three it reroutes.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1300

[[goal]]
figure = "nets_rerouted"
max = 4000
