# moraine_dpp layout settings, read by the stage scripts and by the floorplan
# and pin scripts (plain "set name value" lines only)

# Levels
set design moraine_dpp
set partition_design dpp_partition

# Floorplan
set core_utilization 0.62
set outline_limit 7.0e6
set site_width 0.48
set row_height 3.78
set core_margin_y 3.78
set macro_halo 10.0
# The lower FIFO SRAM's back edge and the partition edge below it carry no
# pins, so one row keeps them apart and the rest goes to the logic channel.
set fifo_back_gap 3.78
set channel_width 20.0
set strip_height 40.0
set strip_register_rows 3
set spine_column_min 4.8
set adc_left_channels 6
# The spine's through wires may take 45% of its vertical tracks. At 60% the
# placed spine of three-channel partitions overflowed its global route by a
# quarter at the worst cut, with the time stamp bus and repair buffers.
set through_track_share 0.45
set channel_track_share 0.8
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_width 0.2
set pin_length 0.72
set notch_pin_clearance 0.42

# Power grid
set rail_width 0.44
set topmetal1_strap_width 5.0
set topmetal1_strap_pitch 40.0
set topmetal1_strap_offset 10.0
# Each rail reaches a TopMetal1 strap through a stack of every via layer. At
# the strap's full width a stack takes 5 um of Metal2 to Metal5 at every rail,
# which closed a quarter of the spine's vertical tracks, so the stacks are
# two cuts wide.
set rail_via_columns 2
set topmetal2_strap_width 20.0
set topmetal2_strap_pitch 64.0
set topmetal2_strap_offset 14.0
set sram_strap_width 2.2
set sram_strap_pitch 20.16
set sram_strap_offset 5.04
set tap_depth 5.0

# Scan
# The TAP and the other tck flops stay plain, and so do the synchronizers of
# the resets (both forms) and of the BIST start request.
set scan_plain_clocks tck
set scan_plain_instances u_core_reset.*,u_axil_reset.*,u_test_control.u_request_sync.*
set scan_segments 16
set scan_clocks clk,axil_clk
set scan_entry partitions
set scan_band_height 37.8
set plain_flops_max 72

# Placement
set place_density 0.68
set placed_utilization_max 0.68
set sram_clock_advance 0.4
# The tree builder delivers about three quarters of the ADC registers' advance
# (0.13 to 0.17 ns for 0.2), so it is asked for 0.3 to land near 0.25 ns, inside
# the 0.3 ns band for registers on port paths.
set adc_clock_advance 0.3

# Clock tree
set clock_cluster_size 8
set sram_clock_lead_min 0.3
set sram_clock_lead_max 0.5
# The repair after the tree lengthened the SRAMs' lead by up to 0.021 ns after
# their pins moved up the tree (run n07), so a move keeps this much below the
# largest lead.
set sram_clock_lead_margin 0.03
set axil_delay_cell sg13g2_buf_4
set axil_delay_limit 24
set hold_margin 0.05
# Where hold rests on the tree's skew (the SRAM inputs, the ext_* registers),
# repair sees 0.04 ns more hold uncertainty than the constraints' 0.05 ns.
set skew_hold_uncertainty 0.09

# Routing
set min_routing_layer Metal2
set max_routing_layer Metal5
set route_adjustment_metal2 0.65
set route_adjustment_metal3 0.5
set route_adjustment_upper 0.15
set antenna_margin 10
set antenna_cell sg13g2_antennanp
set fill_cells sg13g2_fill_8,sg13g2_fill_4,sg13g2_fill_2,sg13g2_fill_1

# Run
set threads 4
