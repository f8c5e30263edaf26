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
from = ["u_core_reset.sync_stages[1]", "rst_n"]
to = ["u_test_control.u_core_reset_sync.meta"]
reason = "The core reset's state reaches BIST_STATUS through a two-flop bit_synchronizer in tck. It samples the core's reset, the synchronously asserted copy, which is the rst_n pin itself in test mode."

[[crossing]]
scheme = "reset"
from = ["u_core_reset.async_stages[1]", "rst_n"]
to = ["u_test_control.u_done_sync.*", "u_test_control.u_core_reset_sync.*"]
reason = "The core reset's asynchronously asserted copy, which is the rst_n pin itself in test mode, also clears the tck-side done and core-reset synchronizers as the pin falls, two clk edges before the fail bits clear. It is released at the same clk edge as the core's copy, while done_all is still low, and into the first stage of the core-reset synchronizer, whose second stage holds its reset value for that tck cycle, so the release needs no timing against tck."

[[crossing]]
scheme = "qualified"
from = ["u_memory_bist.fail", "u_partition*.bist_fail"]
to = ["u_jtag_tap.dr_shift"]
reason = "The engines' fail bits hold still from the end of a run until the next start or the core reset, and test_control ANDs each pass bit with the synchronized done. The pin's copy of the core reset clears that done in tck two clk edges before the fail bits clear, so the TAP captures the bits only once done has crossed and never while they move."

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
