include = ["signoff/moraine_dpp.limits.toml", "signoff/top_level.common.toml", "signoff/release.crossings.toml"]
design = "release12/designs/moraine_dpp$rtl.json"
patience = 3

# Release 1.2's copy of the sources (make release12-source); -D rtl=_release
# pairs release 1.1's RTL with the copy's bench and runs.
[vars]
rtl = ""

# Release 1.2's filled top with release 1.1's partition
[files]
synth = "build/release12/synth/moraine_dpp.v"
def = "build/release12/top/final/moraine_dpp_filled.def"
gds = "build/release12/top/final/moraine_dpp_filled.gds"

[[macro]]
name = "dpp_partition"
lef = "build/eco/partition/views/dpp_partition.lef"
gds = "build/eco/partition/final/dpp_partition_filled.gds"
lib = { slow = "build/eco/partition/views/dpp_partition_slow.lib", typical = "build/eco/partition/views/dpp_partition_typ.lib", fast = "build/eco/partition/views/dpp_partition_fast.lib" }

# Supply enters at five taps a rail, three on the top edge (TopMetal1, and
# TopMetal2 over P3) and two on the left edge (TopMetal2). Sign-off would feed
# only the highest layer's pins, so the taps are named here as the feed points
# (pin centres of the final DEF; scripts/check_power_sources.py holds them to
# the layout).
[power]
sources.VDD = [["TopMetal1", 430.0, 2664.21], ["TopMetal1", 1350.0, 2670.275], ["TopMetal2", 2230.0, 2645.51],
               ["TopMetal2", 2.5, 561.78], ["TopMetal2", 2.5, 1649.78]]
sources.VSS = [["TopMetal1", 450.0, 2669.25], ["TopMetal1", 1330.0, 2672.165], ["TopMetal2", 2262.0, 2661.51],
               ["TopMetal2", 2.5, 529.78], ["TopMetal2", 2.5, 1617.78]]
