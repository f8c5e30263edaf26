# The AXI4-Lite slave on its own, as the top times it

# axil_clk
create_clock -name axil_clk -period 15.3846 [get_ports clk]

# AXI4-Lite
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_araddr[*] s_axil_wdata[*] s_axil_wstrb[*]
    s_axil_awvalid s_axil_wvalid s_axil_bready s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready
    s_axil_rvalid s_axil_bresp[*] s_axil_rresp[*] s_axil_rdata[*]}]
set_input_delay -clock axil_clk -max 6.9 $axil_inputs
set_input_delay -clock axil_clk -min 0.0 $axil_inputs
set_output_delay -clock axil_clk -max 6.9 $axil_outputs
set_output_delay -clock axil_clk -min 0.0 $axil_outputs

# Bridge and status from the clk domain
# These cross between clk and axil_clk inside the top, where half an axil_clk
# period is left to either side.
set core_inputs [get_ports {core_ready bist_done bist_pass stream_idle bridge_acknowledge bridge_read_data[*]}]
set core_outputs [get_ports {bridge_request bridge_write bridge_address[*] bridge_write_data[*]
    bridge_write_strobe[*]}]
set_input_delay -clock axil_clk -max 7.7 $core_inputs
set_input_delay -clock axil_clk -min 0.0 $core_inputs
set_output_delay -clock axil_clk -max 7.7 $core_outputs
set_output_delay -clock axil_clk -min 0.0 $core_outputs

# Resets
set_input_delay -clock axil_clk -max 1.0 [get_ports sync_rst_n]
set_input_delay -clock axil_clk -min 0.0 [get_ports sync_rst_n]
set_max_delay 15.3846 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
