# Shared by the release's configuration and the ECO's: the top level body and the supply taps.
include = ["signoff/top_level.common.toml", "signoff/top_level.crossings.toml"]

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
