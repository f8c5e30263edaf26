# dpp_partition layout settings, read by the stage scripts and by the
# floorplan and check scripts (plain "set name value" lines only)

# Level
set design dpp_partition

# Floorplan
# The outline is not set here: floorplan.py sizes the core for the cells and
# SRAMs at core_utilization and takes its width from the top's square.
set core_utilization 0.62
set core_margin_x 2.88
set core_margin_y 3.78
set site_width 0.48
set row_height 3.78
set macro_halo_x 6.0
set macro_halo_y 10.0
set pin_layer Metal3
set pin_track_pitch 0.42
set pin_margin 15.0
set south_gap_density 25

# Power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
# The rails reach the TopMetal1 straps through stacks of every via layer, kept
# two cuts wide so that each takes few Metal2 and Metal4 tracks.
set rail_via_columns 2
set sram_strap_layer Metal5
set sram_strap_width 2.2
set sram_strap_pitch 20.0
set sram_strap_offset 8.0

# Scan
set scan_segments 4
set scan_clocks clk
set scan_entry ports
set scan_band_height 37.8
set plain_flops_max 8

# Placement
set place_density 0.60
set placed_utilization_min 0.60
set placed_utilization_max 0.68
set sram_clock_advance 0.4

# Clock tree
set clock_cluster_size 8
set sram_clock_lead_min 0.3
set sram_clock_lead_max 0.5
set hold_margin 0.05
# Repair sees 0.04 ns more hold uncertainty at the SRAM clock pins than the
# constraints' 0.05 ns, since their inputs' hold rests on the tree's skew.
set skew_hold_uncertainty 0.09

# Routing
set min_routing_layer Metal1
set max_routing_layer Metal5
set supply_layers Metal1,Metal5,TopMetal1
# The global route keeps half of the Metal2 tracks, as the cells' pins are on
# Metal1. With a third of them, Metal2 overflowed the plan by 1,200 tracks over
# the whole middle of the block while the routed layout used only a quarter.
set route_adjustment_metal2 0.5
set route_adjustment_metal3 0.5
set route_adjustment_upper 0.15
set antenna_margin 10
set antenna_cell sg13g2_antennanp
set fill_cells sg13g2_fill_8,sg13g2_fill_4,sg13g2_fill_2,sg13g2_fill_1

# Run
set threads 4
