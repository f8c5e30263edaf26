include = ["signoff/moraine_dpp16.limits.toml", "signoff/top_level.common.toml", "signoff/release.crossings.toml"]
design = "release22/designs/moraine_dpp16$rtl.json"
patience = 3

# Release 2.2's copy of the sources (make release22-source); -D rtl=_release
# pairs release 2.1's RTL with the copy's bench and runs.
[vars]
rtl = ""

# Release 2.2's filled top with release 2.0's partition
[files]
synth = "build/release22/synth/moraine_dpp16.v"
def = "build/release22/top/final/moraine_dpp16_filled.def"
gds = "build/release22/top/final/moraine_dpp16_filled.gds"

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

