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
