include = ["signoff/moraine_dpp16.limits.toml", "signoff/top_level.common.toml", "signoff/top_level.crossings.toml"]
design = "dpp16/designs/moraine_dpp16.json"
patience = 3

# The derivative's filled layout (make dpp16-top-fill)
[files]
synth = "build/dpp16/synth/moraine_dpp16.v"
def = "build/dpp16/top/final/moraine_dpp16_filled.def"
gds = "build/dpp16/top/final/moraine_dpp16_filled.gds"

[[macro]]
name = "dpp16_partition"
lef = "build/dpp16/partition/views/dpp16_partition.lef"
gds = "build/dpp16/partition/final/dpp16_partition_filled.gds"
lib = { slow = "build/dpp16/partition/views/dpp16_partition_slow.lib", typical = "build/dpp16/partition/views/dpp16_partition_typ.lib", fast = "build/dpp16/partition/views/dpp16_partition_fast.lib" }


# Supply enters at five taps a rail, as at 12 channels: three on the top edge
# (TopMetal1, and TopMetal2 over P3) and two on the left edge (TopMetal2).
# Pin centres of the final DEF, held to the layout by
# scripts/check_power_sources.py.
[power]
sources.VDD = [["TopMetal1", 510.0, 2941.59], ["TopMetal1", 1470.0, 2942.435], ["TopMetal2", 2482.0, 2941.59],
               ["TopMetal2", 2.5, 625.78], ["TopMetal2", 2.5, 1841.78]]
sources.VSS = [["TopMetal1", 490.0, 2941.41], ["TopMetal1", 1490.0, 2944.325], ["TopMetal2", 2450.0, 2925.59],
               ["TopMetal2", 2.5, 593.78], ["TopMetal2", 2.5, 1873.78]]
