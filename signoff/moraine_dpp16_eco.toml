include = ["signoff/moraine_dpp16.limits.toml", "signoff/top_level.common.toml"]
design = "dpp16_eco/designs/moraine_dpp16_eco$rtl.json"
patience = 3

# The metal-only ECO's copy of the sources (make dpp16-eco-source); -D
# rtl=_release pairs release 2.0's RTL with the copy's bench and runs.
[vars]
rtl = ""

# The ECO's filled layout (make dpp16-metal-eco-fill) from release 2.0's
# filled database, with 2.0's partition
[files]
synth = "build/dpp16_eco/synth/moraine_dpp16.v"
def = "build/dpp16_eco/top/final/moraine_dpp16_filled.def"
gds = "build/dpp16_eco/top/final/moraine_dpp16_filled.gds"

[[macro]]
name = "dpp16_partition"
lef = "build/dpp16/partition/views/dpp16_partition.lef"
gds = "build/dpp16/partition/final/dpp16_partition_filled.gds"
lib = { slow = "build/dpp16/partition/views/dpp16_partition_slow.lib", typical = "build/dpp16/partition/views/dpp16_partition_typ.lib", fast = "build/dpp16/partition/views/dpp16_partition_fast.lib" }

[power]
sources.VDD = [["TopMetal1", 510.0, 2941.59], ["TopMetal1", 1470.0, 2942.435], ["TopMetal2", 2482.0, 2941.59],
               ["TopMetal2", 2.5, 625.78], ["TopMetal2", 2.5, 1841.78]]
sources.VSS = [["TopMetal1", 490.0, 2941.41], ["TopMetal1", 1490.0, 2944.325], ["TopMetal2", 2450.0, 2925.59],
               ["TopMetal2", 2.5, 593.78], ["TopMetal2", 2.5, 1873.78]]

# Metal only: every cell, filler and base layer as on 2.0, and every layer
# from Via3 up. The changed nets need Metal2 for their vertical runs, Metal3
# for the horizontal ones, Via2 between the two, and Via1 with its Metal1 pad
# on each pin that they reach or leave. The route keeps the changed nets' wire
# on Metal4 as it was and may not use Metal4 round the changed pins. The fill
# that gave way lies on Metal2 and Metal3.
[frozen]
start = "build/dpp16/top/final/moraine_dpp16_filled.def"
keep = ["base_layers", "pins", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 2.1 is a metal-only revision of release 2.0 on its spare cells, in Metal1 to Metal3 and Via1 and Via2"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Ten nets (the two new ones, five that gain a pin and three that only lose
# one), and the fill on Metal2 and Metal3, which the count takes as one more
[[goal]]
figure = "nets_rerouted"
max = 11

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n", "trst_n"]
to = ["u_core_reset.async_stages", "u_core_reset.sync_stages", "u_axil_reset.async_stages", "u_axil_reset.sync_stages", "u_tap_reset.async_stages"]
reason = "Each reset pin clears its own domain's synchronizer at once and is released through two flops of that domain. The second pair is the synchronous copy, which takes the pin as data."

[[crossing]]
scheme = "synchroniser"
from = ["u_test_control.request", "u_test_control.acknowledge", "u_test_control.done_all"]
reason = "The BIST start request and its acknowledge form a four-phase handshake, and done holds until the next start, so each level stays put until the other side has seen it. Each crosses through a two-flop bit_synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.async_stages[1]", "rst_n"]
to = ["u_test_control.u_core_reset_sync.meta"]
reason = "The core reset's state reaches BIST_STATUS through a two-flop bit_synchronizer in tck. It samples core_rst_n, which is the rst_n pin itself in test mode."

[[crossing]]
scheme = "reset"
from = ["u_core_reset.async_stages[1]", "rst_n"]
to = ["u_test_control.u_done_sync.*", "u_test_control.u_core_reset_sync.*"]
reason = "The core reset, which is the rst_n pin itself in test mode, also clears the tck-side done and core-reset synchronizers, at once, so that done falls with the fail bits. It is released while done_all is still low, and into the first stage of the core-reset synchronizer, whose second stage holds its reset value for that tck cycle, so the release needs no timing against tck."

[[crossing]]
scheme = "qualified"
from = ["u_memory_bist.fail", "u_partition*.bist_fail"]
to = ["u_jtag_tap.dr_shift"]
reason = "The engines' fail bits hold still from the end of a run until the next start or the core reset, and test_control ANDs each pass bit with the synchronized done. The core reset clears that done in tck at the same time as the fail bits, so the TAP captures the bits only once done has crossed and never while they move."

[[crossing]]
scheme = "static"
from = ["u_jtag_tap.test_mode*"]
reason = "test_mode changes only when the TAP updates its instruction or resets, while the tester is not shifting, and each mode holds it by case analysis."

[[crossing]]
scheme = "other"
modes = ["capture", "shift"]
from = ["rst_n", "axil_rst_n"]
to = ["core_logic_rst_n", "g_fifo*", "u_memory_bist.*", "u_partition*.rst_n", "u_register_file.*", "u_stream_output.*", "u_time_base.*", "u_test_control.acknowledge", "u_test_control.bist_start", "u_test_control.core_hold_all", "u_test_control.done_all", "u_test_control.u_request_sync.*", "u_axil_slave.*"]
reason = "In test mode the core and AXI4-Lite synchronizers are bypassed, so every register they reset takes its pin directly and the tester sets and releases reset. It holds the resets inactive during shift."
