# Top level body shared by every top-level configuration: SRAMs, modes, ports and scan. The crossings of releases 1.0 to 2.0 are in top_level.crossings.toml.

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
