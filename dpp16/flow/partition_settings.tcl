# dpp16_partition layout settings: the 12-channel partition's, under the
# derivative's name
source flow/partition/settings.tcl

# Level
set design dpp16_partition

# Routing
# Sign-off's slow corner takes the extracted capacitance 1.12 times, and the
# fill adds to it. On the derivative's long nets from small flops that took
# 0.44 ns off the flow's estimate (run d02: +0.35 ns in the flow, -0.088 ns
# with fill), so setup is repaired on the global routes to 0.3 ns.
set route_setup_margin 0.3
# The global route keeps 60% of the Metal2 tracks where the 12-channel
# partition keeps half. With half kept, 80 gcell edges around the selects
# that gather all four channels went over the plan, while the routed layout
# used 21 to 24% of the Metal2 tracks there (run d02); with 60%, 5 remain.
set route_adjustment_metal2 0.40

# Spare cells
# A group within 200 um of every row site outside the SRAMs (doc/plan.rst,
# "Spare cells")
set spare_distance 200
set spare_regions core:full
