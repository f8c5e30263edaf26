include = "signoff/moraine_dpp.limits.toml"
design = "eco/designs/moraine_dpp$rtl.json"
patience = 3

# The ECO's copy of the sources (make eco-source); -D rtl=_release pairs the
# release's RTL with the ECO's bench and runs.
[vars]
rtl = ""

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "dpp_partition"
lef = "build/partition/views/dpp_partition.lef"
gds = "build/partition/final/dpp_partition_filled.gds"
lib = { slow = "build/partition/views/dpp_partition_slow.lib", typical = "build/partition/views/dpp_partition_typ.lib", fast = "build/partition/views/dpp_partition_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain leaves a partition or changes clock"
