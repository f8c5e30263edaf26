// Stand-in netlist with the top's ports: s_axil_bvalid comes from a flop whose reset is tied off
module moraine_dpp (axil_clk, axil_rst_n, clk, ext_sync, ext_veto, m_axis_tlast, m_axis_tready,
    m_axis_tvalid, rst_n, s_axil_arready, s_axil_arvalid, s_axil_awready, s_axil_awvalid,
    s_axil_bready, s_axil_bvalid, s_axil_rready, s_axil_rvalid, s_axil_wready, s_axil_wvalid,
    scan_en, tck, tdi, tdo, tms, trst_n, adc_ch00, adc_ch01, adc_ch02, adc_ch03, adc_ch04,
    adc_ch05, adc_ch06, adc_ch07, adc_ch08, adc_ch09, adc_ch10, adc_ch11, m_axis_tdata,
    s_axil_araddr, s_axil_awaddr, s_axil_bresp, s_axil_rdata, s_axil_rresp, s_axil_wdata,
    s_axil_wstrb, scan_in, scan_out);
 input axil_clk;
 input axil_rst_n;
 input clk;
 input ext_sync;
 input ext_veto;
 output m_axis_tlast;
 input m_axis_tready;
 output m_axis_tvalid;
 input rst_n;
 output s_axil_arready;
 input s_axil_arvalid;
 output s_axil_awready;
 input s_axil_awvalid;
 input s_axil_bready;
 output s_axil_bvalid;
 input s_axil_rready;
 output s_axil_rvalid;
 output s_axil_wready;
 input s_axil_wvalid;
 input scan_en;
 input tck;
 input tdi;
 output tdo;
 input tms;
 input trst_n;
 input [13:0] adc_ch00;
 input [13:0] adc_ch01;
 input [13:0] adc_ch02;
 input [13:0] adc_ch03;
 input [13:0] adc_ch04;
 input [13:0] adc_ch05;
 input [13:0] adc_ch06;
 input [13:0] adc_ch07;
 input [13:0] adc_ch08;
 input [13:0] adc_ch09;
 input [13:0] adc_ch10;
 input [13:0] adc_ch11;
 output [63:0] m_axis_tdata;
 input [15:0] s_axil_araddr;
 input [15:0] s_axil_awaddr;
 output [1:0] s_axil_bresp;
 output [31:0] s_axil_rdata;
 output [1:0] s_axil_rresp;
 input [31:0] s_axil_wdata;
 input [3:0] s_axil_wstrb;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire low;
 wire high;
 wire stream_valid;
 wire stream_last;
 wire write_response;

 sg13g2_tielo tie_low (.L_LO(low));
 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_dfrbpq_1 stream_valid_reg (.CLK(clk), .D(low), .RESET_B(rst_n), .Q(stream_valid));
 sg13g2_dfrbpq_1 stream_last_reg (.CLK(clk), .D(low), .RESET_B(rst_n), .Q(stream_last));
 sg13g2_dfrbpq_1 write_response_reg (.CLK(axil_clk), .D(write_response), .RESET_B(high), .Q(write_response));
 sg13g2_dfrbpq_1 tdo_reg (.CLK(tck), .D(low), .RESET_B(trst_n), .Q(tdo));

 assign m_axis_tvalid = stream_valid;
 assign m_axis_tlast = stream_last;
 assign m_axis_tdata = 64'd0;
 assign s_axil_awready = low;
 assign s_axil_wready = low;
 assign s_axil_bvalid = write_response;
 assign s_axil_bresp = {low, low};
 assign s_axil_arready = low;
 assign s_axil_rvalid = low;
 assign s_axil_rresp = {low, low};
 assign s_axil_rdata = 32'd0;
 assign scan_out = scan_in;
endmodule
