# moraine_dpp boundary and crossings, shared by the four modes

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ADC data, sync and veto (clk)
set core_launch [at_mean_arrival clk]
set_input_delay {*}$core_launch -max 2.7 [get_ports adc_ch*]
set_input_delay {*}$core_launch -min 0.0 [get_ports adc_ch*]
set_input_delay {*}$core_launch -max 4.2 [get_ports {ext_sync ext_veto}]
set_input_delay {*}$core_launch -min 0.0 [get_ports {ext_sync ext_veto}]

# AXI4-Stream (clk)
set_input_delay {*}$core_launch -max 3.85 [get_ports m_axis_tready]
set_input_delay {*}$core_launch -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core_launch -max 3.85 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_launch -min 0.0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

# Scan (clk)
# The tester strobes scan data at a fifth of the clk period on either side.
set scan_budget [expr {0.2 * $clk_period}]
set_input_delay {*}$core_launch -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_launch -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_launch -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_launch -min 0.0 [get_ports scan_out*]

# AXI4-Lite (axil_clk)
set axil_launch [at_mean_arrival axil_clk]
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_araddr[*] s_axil_wdata[*] s_axil_wstrb[*]
    s_axil_awvalid s_axil_wvalid s_axil_bready s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready
    s_axil_rvalid s_axil_bresp[*] s_axil_rresp[*] s_axil_rdata[*]}]
set_input_delay {*}$axil_launch -max 6.9 $axil_inputs
set_input_delay {*}$axil_launch -min 0.0 $axil_inputs
set_output_delay {*}$axil_launch -max 6.9 $axil_outputs
set_output_delay {*}$axil_launch -min 0.0 $axil_outputs

# JTAG (tck)
set jtag_launch [at_mean_arrival tck]
set_input_delay {*}$jtag_launch -max 20.0 [get_ports {tms tdi}]
set_input_delay {*}$jtag_launch -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$jtag_launch -max 20.0 [get_ports tdo]
set_output_delay {*}$jtag_launch -min 0.0 [get_ports tdo]

# Reset pins
# Each reset pin is asynchronous to every clock: it clears its domain's
# synchronizer at once, and in test mode it reaches the core registers
# directly. Its path is bounded to one period of the domain it resets, and
# hold is not checked because the synchronizer, or the tester in test mode,
# orders the release.
set_max_delay -ignore_clock_latency 7.6923 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 15.3846 -from [get_ports axil_rst_n]
set_false_path -hold -from [get_ports axil_rst_n]
set_max_delay -ignore_clock_latency 50.0 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# tck crossings
# tck is asynchronous to clk and axil_clk. Every crossing ends in a two-flop
# synchronizer, except test_mode, which only changes while the tester is not
# shifting. Each crossing is bounded to one clk period so that a value settles
# within a cycle of its synchronizer, and hold is not checked across the
# asynchronous boundary.
foreach {launch capture} {tck clk clk tck tck axil_clk axil_clk tck} {
    set_max_delay -ignore_clock_latency 7.6923 -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
