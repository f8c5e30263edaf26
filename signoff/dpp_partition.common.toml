# Partition body shared by the 12-channel configurations (release and ECO) and the 16-channel derivative: macros, modes, ports and scan.

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/dpp_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpp_partition/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dpp_partition/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dpp_partition/bist.sdc"]

# Partition ports face the top's registers across the spine: one cycle of transport
# leaves each side 4.5 ns for inputs and 4.0 ns for outputs (derived in the partition SDC).
[[timing.port]]
name = "*"
input_ns = [0.1, 4.5]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Scan is put in by the layout flow: flops swapped after the floorplan,
# chains stitched after global placement. Function is compared with scan_en low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow; the RTL ties scan_out low"
