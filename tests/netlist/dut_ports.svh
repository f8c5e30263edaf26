// Signals of every moraine_dpp port, named as the ports, for the benches' `DUT dut (.*)`
logic        clk = 1'b0;
logic        axil_clk = 1'b0;
logic        tck = 1'b0;
logic        rst_n = 1'b0;
logic        axil_rst_n = 1'b0;
logic        trst_n = 1'b0;

logic [13:0] adc_ch00 = '0;
logic [13:0] adc_ch01 = '0;
logic [13:0] adc_ch02 = '0;
logic [13:0] adc_ch03 = '0;
logic [13:0] adc_ch04 = '0;
logic [13:0] adc_ch05 = '0;
logic [13:0] adc_ch06 = '0;
logic [13:0] adc_ch07 = '0;
logic [13:0] adc_ch08 = '0;
logic [13:0] adc_ch09 = '0;
logic [13:0] adc_ch10 = '0;
logic [13:0] adc_ch11 = '0;

wire  [63:0] m_axis_tdata;
wire         m_axis_tvalid;
wire         m_axis_tlast;
logic        m_axis_tready = 1'b0;

logic [15:0] s_axil_awaddr = '0;
logic        s_axil_awvalid = 1'b0;
wire         s_axil_awready;
logic [31:0] s_axil_wdata = '0;
logic [3:0]  s_axil_wstrb = '0;
logic        s_axil_wvalid = 1'b0;
wire         s_axil_wready;
wire  [1:0]  s_axil_bresp;
wire         s_axil_bvalid;
logic        s_axil_bready = 1'b0;
logic [15:0] s_axil_araddr = '0;
logic        s_axil_arvalid = 1'b0;
wire         s_axil_arready;
wire  [31:0] s_axil_rdata;
wire  [1:0]  s_axil_rresp;
wire         s_axil_rvalid;
logic        s_axil_rready = 1'b0;

logic        ext_sync = 1'b0;
logic        ext_veto = 1'b0;

wire         tms;
wire         tdi;
wire         tdo;

logic [15:0] scan_in = '0;
wire  [15:0] scan_out;
logic        scan_en = 1'b0;
