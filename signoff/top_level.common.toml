# Top level body shared by the 12-channel configurations (release and ECO) and the 16-channel derivative: SRAMs, modes, ports, scan and crossings.

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/moraine_dpp/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/moraine_dpp/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/moraine_dpp/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/moraine_dpp/bist.sdc"]

# Scan ports: tester timing at capture speed, and the 40 ns shift cycle
[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 1.5385]
output_ns = [0.0, 1.5385]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 3.85]
driver = "sg13g2_buf_2"
load_ff = 20

# Clocks and resets
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# Scan is put in by the layout flow: flops swapped after the floorplan,
# chains stitched after global placement. Function is compared with scan_en low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain leaves a partition or changes clock"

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
scheme = "qualified"
from = ["u_memory_bist.fail", "u_partition*.bist_fail"]
to = ["u_jtag_tap.dr_shift"]
reason = "The engines' fail bits hold still from the end of a run until the next start, and test_control ANDs each pass bit with the synchronized done, so the TAP captures them only once done has crossed."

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
