include = "signoff/dpp_partition.limits.toml"
design = "eco/designs/dpp_partition$rtl.json"

# The ECO's copy of the sources (make eco-source); -D rtl=_release pairs the
# release's RTL with the ECO's bench and runs.
[vars]
rtl = ""

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow; the RTL ties scan_out low"
