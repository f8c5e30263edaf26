// Smoke test of the top level with stand-in partitions
`timescale 1ns / 1ps
module top_smoke_tb;

  import top_smoke_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // clocks: axil_clk rises with every other clk edge
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic tck = 1'b0;

  always begin
    #3.84615;
    clk = ~clk;
    if (clk) begin
      axil_clk = ~axil_clk;
    end
  end

  always #25 tck = ~tck;

  logic        rst_n = 1'b0;
  logic        axil_rst_n = 1'b0;
  logic        trst_n = 1'b0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  logic [15:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [15:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic        ext_sync = 1'b0;
  logic        ext_veto;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic [15:0] scan_out;
  logic [13:0] adc [12];

  int failures = 0;

  moraine_dpp dut (
    .clk,
    .axil_clk,
    .tck,
    .rst_n,
    .axil_rst_n,
    .trst_n,
    .adc_ch00(adc[0]),
    .adc_ch01(adc[1]),
    .adc_ch02(adc[2]),
    .adc_ch03(adc[3]),
    .adc_ch04(adc[4]),
    .adc_ch05(adc[5]),
    .adc_ch06(adc[6]),
    .adc_ch07(adc[7]),
    .adc_ch08(adc[8]),
    .adc_ch09(adc[9]),
    .adc_ch10(adc[10]),
    .adc_ch11(adc[11]),
    .m_axis_tdata,
    .m_axis_tvalid,
    .m_axis_tlast,
    .m_axis_tready,
    .s_axil_awaddr,
    .s_axil_awvalid,
    .s_axil_awready,
    .s_axil_wdata,
    .s_axil_wstrb,
    .s_axil_wvalid,
    .s_axil_wready,
    .s_axil_bresp,
    .s_axil_bvalid,
    .s_axil_bready,
    .s_axil_araddr,
    .s_axil_arvalid,
    .s_axil_arready,
    .s_axil_rdata,
    .s_axil_rresp,
    .s_axil_rvalid,
    .s_axil_rready,
    .ext_sync,
    .ext_veto,
    .tms,
    .tdi,
    .tdo,
    .scan_in(16'd0),
    .scan_out,
    .scan_en(1'b0));

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("FAIL: %s", message);
      failures++;
    end
  endtask

  // Time base model. The ADC pins carry T + channel of the edge that samples them,
  // and ext_veto carries bit 2 of it, so the stand-ins can check the alignment.
  logic [47:0] time_model;
  logic [47:0] time_next;
  logic [47:0] preset_model = '0;
  logic        sync_model;
  logic        sync_previous_model;

  always_comb begin
    if (!dut.top_rst_n) begin
      time_next = '0;
    end else if (sync_model && !sync_previous_model) begin
      time_next = preset_model;
    end else begin
      time_next = time_model + 48'd1;
    end
  end

  always @(posedge clk or negedge dut.top_rst_n) begin
    if (!dut.top_rst_n) begin
      time_model <= '0;
      sync_model <= 1'b0;
      sync_previous_model <= 1'b0;
    end else begin
      time_model <= time_next;
      sync_model <= ext_sync;
      sync_previous_model <= sync_model;
    end
  end

  int time_errors = 0;

  always @(posedge clk) begin
    if (dut.top_rst_n && (dut.time_stamp != time_model)) begin
      time_errors++;
    end
  end

  for (genvar c = 0; c < 12; c++) begin : g_adc
    assign adc[c] = 14'(time_next + 48'(c));
  end
  assign ext_veto = time_next[2];

  // AXI4-Lite master. The latency is the number of axil_clk edges from the one after
  // VALID is raised to the one that raises BVALID or RVALID.
  int last_latency;

  task automatic axil_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response);
    int   cycles;
    logic accepted;
    @(posedge axil_clk);
    #0.5;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    cycles = 0;
    accepted = 1'b0;
    forever begin
      @(posedge axil_clk);
      cycles++;
      if (s_axil_awready && s_axil_wready) begin
        accepted = 1'b1;
      end
      #0.5;
      if (accepted) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end
      if (s_axil_bvalid) begin
        break;
      end
    end
    response = s_axil_bresp;
    last_latency = cycles;
    @(posedge axil_clk);
    #0.5;
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int   cycles;
    logic accepted;
    @(posedge axil_clk);
    #0.5;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    cycles = 0;
    accepted = 1'b0;
    forever begin
      @(posedge axil_clk);
      cycles++;
      if (s_axil_arready) begin
        accepted = 1'b1;
      end
      #0.5;
      if (accepted) begin
        s_axil_arvalid = 1'b0;
      end
      if (s_axil_rvalid) begin
        break;
      end
    end
    data = s_axil_rdata;
    response = s_axil_rresp;
    last_latency = cycles;
    @(posedge axil_clk);
    #0.5;
    s_axil_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;
    axil_read(address, data, response);
    check(response == expected_response, $sformatf("read %h: response %0d, expected %0d", address, response, expected_response));
    if (expected_response == OKAY) begin
      check(data == expected, $sformatf("read %h: %h, expected %h", address, data, expected));
    end
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected_response);
    logic [1:0] response;
    axil_write(address, data, strobe, response);
    check(response == expected_response, $sformatf("write %h: response %0d, expected %0d", address, response, expected_response));
  endtask

  function automatic logic [15:0] partition_address(input int partition, input int register);
    return 16'(16'h1000 + partition * 16'h400 + register * 4);
  endfunction

  // No core-side transfer may be accepted once core_ready has been low for two
  // axil_clk edges. The first edge may still take a READY raised before the drop.
  int  ready_low_edges = 0;
  int  blocked_handshakes = 0;
  int  core_side_waits = 0;

  function automatic bit core_side(input logic [15:0] address);
    return (address[15:12] == 4'h1) || ((address[15:8] == 8'h00) && (address[7:0] >= 8'h10) && (address[7:0] <= 8'h24));
  endfunction

  always @(posedge axil_clk) begin
    if ((s_axil_arvalid && s_axil_arready && core_side(s_axil_araddr)) ||
        (s_axil_awvalid && s_axil_awready && core_side(s_axil_awaddr))) begin
      if (ready_low_edges >= 2) begin
        blocked_handshakes++;
      end
    end
    if (s_axil_arvalid && !s_axil_arready && core_side(s_axil_araddr) && !dut.core_ready) begin
      core_side_waits++;
    end
    ready_low_edges <= dut.core_ready ? 0 : ready_low_edges + 1;
  end

  // JTAG
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_instruction(input logic [3:0] instruction);
    logic unused;
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], unused);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_data(input int length, output logic [31:0] captured);
    logic bit_out;
    captured = '0;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    if (length > 0) begin
      tap_step(1'b0, 1'b0, bit_out);
      for (int i = 0; i < length; i++) begin
        tap_step(i == length - 1, 1'b0, bit_out);
        captured[i] = bit_out;
      end
    end else begin
      tap_step(1'b1, 1'b0, bit_out);
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  // Stream monitor: per-partition packet order, contents, TLAST, TVALID held within a packet.
  int          packets_seen [4];
  int          words_seen;
  int          packet_sources [$];
  int          trace_words_setting [4];
  int          mode_setting [4];
  logic [63:0] packet [$];
  logic        in_packet = 1'b0;
  logic        stalled = 1'b0;
  logic [63:0] stalled_data;
  logic        stalled_last;
  bit          random_ready = 1'b0;
  bit          stream_enable = 1'b0;
  int          ready_seed = 7;

  always @(posedge clk) begin
    if (dut.top_rst_n) begin
      if (in_packet) begin
        check(m_axis_tvalid, "TVALID dropped inside a packet");
      end
      if (stalled) begin
        check(m_axis_tvalid && (m_axis_tdata == stalled_data) && (m_axis_tlast == stalled_last), "stream word changed while stalled");
      end
      stalled <= m_axis_tvalid && !m_axis_tready;
      stalled_data <= m_axis_tdata;
      stalled_last <= m_axis_tlast;
      if (m_axis_tvalid && m_axis_tready) begin
        words_seen++;
        packet.push_back(m_axis_tdata);
        in_packet <= !m_axis_tlast;
        if (m_axis_tlast) begin
          check_packet();
        end
      end
    end else begin
      in_packet <= 1'b0;
      stalled <= 1'b0;
    end
  end

  // cycles in which a word waits in the FIFO's read register behind a full buffer
  int landing_waits = 0;

  always @(posedge clk) begin
    if (dut.u_stream_output.landing_held) begin
      landing_waits++;
    end
  end

  always @(posedge clk) begin
    ready_seed = ready_seed * 1103515245 + 12345;
    m_axis_tready <= stream_enable && (!random_ready || (((ready_seed >>> 16) & 3) != 0));
  end

  // Round robin model: at every selection, the queue picked must be the first one
  // after the last served that has a committed packet.
  int expected_sources [$];
  int last_served = 3;

  always @(posedge clk) begin
    if (dut.top_rst_n && !dut.u_stream_output.active && (dut.packet_ready != 4'd0)) begin
      for (int step = 1; step <= 4; step++) begin
        if (dut.packet_ready[(last_served + step) % 4]) begin
          last_served = (last_served + step) % 4;
          expected_sources.push_back(last_served);
          break;
        end
      end
    end
    if (!dut.top_rst_n) begin
      last_served = 3;
      expected_sources.delete();
    end
  end

  task automatic check_packet();
    int partition;
    int n;
    int words;
    partition = int'(packet[0][61:60]);
    n = packets_seen[partition];
    words = packet_words(n, mode_setting[partition], trace_words_setting[partition]);
    packet_sources.push_back(partition);
    if (expected_sources.size() == 0) begin
      check(0, "packet without a selection");
    end else begin
      check(expected_sources.pop_front() == partition, $sformatf("round robin: packet from queue %0d", partition));
    end
    if (packet.size() != words) begin
      check(0, $sformatf("partition %0d packet %0d: %0d words, expected %0d", partition, n, packet.size(), words));
    end else begin
      for (int i = 0; i < words; i++) begin
        if (packet[i] != stream_word(partition, n, mode_setting[partition], i, words)) begin
          check(0, $sformatf("partition %0d packet %0d word %0d: %h, expected %h", partition, n, i, packet[i],
                             stream_word(partition, n, mode_setting[partition], i, words)));
        end
      end
    end
    packets_seen[partition]++;
    packet.delete();
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_packets(input int total);
    int guard;
    guard = 0;
    while ((packets_seen[0] + packets_seen[1] + packets_seen[2] + packets_seen[3] < total) && (guard < 200000)) begin
      @(posedge clk);
      guard++;
    end
    check(guard < 200000, "timeout waiting for packets");
  endtask

  // tests
  logic [31:0] data;
  logic [1:0]  response;
  int          latency_global;
  int          latency_partition;
  int          latency_local;
  int          latency_partition_write;
  int          latency_global_write;
  int          total_packets;
  logic [31:0] captured;
  longint      burst_start;
  longint      burst_end;
  longint      sustained_start;
  longint      sustained_cycles;
  int          sustained_words;

  initial begin
    for (int p = 0; p < 4; p++) begin
      packets_seen[p] = 0;
      trace_words_setting[p] = 0;
      mode_setting[p] = 0;
    end
    words_seen = 0;

    // Resets
    #100;
    trst_n = 1'b1;
    axil_rst_n = 1'b1;
    #200;
    rst_n = 1'b1;
    wait_clk(10);

    // Global registers
    expect_read(16'h0000, 32'h4D44_5050, OKAY);
    latency_local = last_latency;
    expect_read(16'h0004, 32'h0001_0000, OKAY);
    expect_read(16'h0008, 32'h0000_0009, OKAY);
    expect_write(16'h0028, 32'h1234_5678, 4'hF, OKAY);
    expect_write(16'h0028, 32'hAABB_CCDD, 4'b0101, OKAY);
    expect_read(16'h0028, 32'h12BB_56DD, OKAY);
    expect_write(16'h0018, 32'hFFFF_FFF0, 4'hF, OKAY);
    latency_global_write = last_latency;
    expect_write(16'h001C, 32'hFFFF_1234, 4'hF, OKAY);
    expect_read(16'h0018, 32'hFFFF_FFF0, OKAY);
    latency_global = last_latency;
    expect_read(16'h001C, 32'h0000_1234, OKAY);
    expect_read(16'h0020, 32'h0000_0000, OKAY);
    expect_read(16'h0024, 32'h0000_0000, OKAY);
    expect_read(16'h0030, 32'h0, DECERR);
    expect_read(16'h000C, 32'h0, DECERR);
    expect_read(16'h0100, 32'h0, DECERR);
    expect_read(16'h2000, 32'h0, DECERR);
    expect_read(16'h0002, 32'h0, SLVERR);
    expect_write(16'h1005, 32'h0, 4'hF, SLVERR);
    expect_write(16'h0040, 32'h0, 4'hF, DECERR);

    // Time base, ext_sync load
    axil_read(16'h0010, data, response);
    check(response == OKAY && data > 32'd50, "TIME_LO counts");
    expect_read(16'h0014, 32'h0, OKAY);
    preset_model = 48'h1234_FFFF_FFF0;
    @(posedge clk);
    ext_sync <= 1'b1;
    wait_clk(4);
    ext_sync <= 1'b0;
    wait_clk(40);
    axil_read(16'h0010, data, response);
    check((data - 32'hFFFF_FFF0) < 32'd100, $sformatf("TIME_LO after sync %h", data));
    expect_read(16'h0014, 32'h0000_1235, OKAY);

    // Partition registers
    for (int p = 0; p < 4; p++) begin
      expect_read(partition_address(p, 0), 32'h0000_5003, OKAY);
      expect_write(partition_address(p, 5), 32'hFFFF_0000 | 32'(16'h0100 * p + 16'h33), 4'hF, OKAY);
    end
    latency_partition_write = last_latency;
    for (int p = 0; p < 4; p++) begin
      expect_read(partition_address(p, 5), 32'(16'h0100 * p + 16'h33), OKAY);
    end
    latency_partition = last_latency;
    expect_write(partition_address(2, 5), 32'h0000_5555, 4'b0001, SLVERR);
    expect_read(partition_address(2, 5), 32'h0000_0233, OKAY);
    expect_write(partition_address(2, 5), 32'h0000_7777, 4'b0011, OKAY);
    expect_read(partition_address(2, 5), 32'h0000_7777, OKAY);

    // Core reset: READY stays low for core-side addresses, local ones still answer.
    begin
      int held;
      rst_n = 1'b0;
      wait_clk(6);
      expect_read(16'h0008, 32'h0000_0008, OKAY);
      expect_read(16'h0028, 32'h12BB_56DD, OKAY);
      @(posedge axil_clk);
      #0.5;
      s_axil_araddr = partition_address(1, 5);
      s_axil_arvalid = 1'b1;
      s_axil_rready = 1'b1;
      held = 0;
      repeat (20) begin
        @(posedge axil_clk);
        if (s_axil_arready) begin
          held++;
        end
      end
      check(held == 0, "ARREADY high for a partition address during core reset");
      rst_n = 1'b1;
      while (!s_axil_arready) begin
        @(posedge axil_clk);
      end
      #0.5;
      s_axil_arvalid = 1'b0;
      while (!s_axil_rvalid) begin
        @(posedge axil_clk);
      end
      check(s_axil_rresp == OKAY && s_axil_rdata == 32'h0, "partition read after reset release");
      @(posedge axil_clk);
      #0.5;
      s_axil_rready = 1'b0;
    end
    expect_read(16'h0008, 32'h0000_0009, OKAY);
    expect_read(16'h0018, 32'h0, OKAY);

    // An accepted partition read that loses the core ends with SLVERR, and so does a write.
    @(posedge axil_clk);
    #0.5;
    s_axil_araddr = partition_address(3, 0);
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    forever begin
      @(posedge axil_clk);
      if (s_axil_arready) begin
        break;
      end
    end
    rst_n = 1'b0;
    #0.5;
    s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid) begin
      @(posedge axil_clk);
    end
    check(s_axil_rresp == SLVERR, "read that lost the core did not end with SLVERR");
    @(posedge axil_clk);
    #0.5;
    s_axil_rready = 1'b0;
    wait_clk(20);
    rst_n = 1'b1;
    wait_clk(10);
    expect_read(partition_address(3, 0), 32'h0000_5003, OKAY);

    // Packets: fill all four queues with the stream stopped, then drain in round robin.
    for (int p = 0; p < 4; p++) begin
      expect_write(partition_address(p, 8'hF0), 32'h0000_0006, 4'hF, OKAY);
    end
    wait_clk(400);
    axil_read(16'h0020, data, response);
    check(data[8:0] != 0 && data[24:16] != 0, $sformatf("FIFO_LEVEL01 %h with the stream stopped", data));
    axil_read(16'h0024, data, response);
    check(data[8:0] != 0 && data[24:16] != 0, $sformatf("FIFO_LEVEL23 %h with the stream stopped", data));
    expect_read(16'h0008, 32'h0000_0001, OKAY);
    random_ready = 1'b1;
    stream_enable = 1'b1;
    wait_packets(24);
    begin
      int cyclic;
      cyclic = 0;
      for (int i = 1; i < packet_sources.size(); i++) begin
        if (packet_sources[i] == (packet_sources[i - 1] + 1) % 4) begin
          cyclic++;
        end
      end
      check(cyclic >= 16, $sformatf("only %0d of 23 packets followed their predecessor's queue", cyclic));
    end
    wait_clk(20);
    expect_read(16'h0008, 32'h0000_0009, OKAY);

    // Long traces overflow queue 0 while the stream is stopped on a packet of FIFO 1.
    stream_enable = 1'b0;
    expect_write(partition_address(2, 8'hF0), 32'h0000_0014, 4'hF, OKAY);
    wait_clk(200);
    check(dut.u_stream_output.active && dut.u_stream_output.queue == 2'd2, "stream not waiting on queue 2");
    trace_words_setting[0] = 40;
    expect_write(partition_address(0, 8'hF0), 32'h0000_280C, 4'hF, OKAY);
    expect_write(partition_address(1, 8'hF0), 32'h0000_0014, 4'hF, OKAY);
    expect_write(partition_address(3, 8'hF0), 32'h0000_0014, 4'hF, OKAY);
    wait_clk(2000);
    axil_read(16'h0020, data, response);
    check(data[8:0] >= 9'd240, $sformatf("queue 0 should be nearly full, level %0d", data[8:0]));
    stream_enable = 1'b1;
    wait_packets(24 + 12 + 60);
    wait_clk(20);

    // Full-rate stream while the links write
    random_ready = 1'b0;
    for (int p = 0; p < 4; p++) begin
      trace_words_setting[p] = 0;
      expect_write(partition_address(p, 8'hF0), 32'h0000_0020, 4'hF, OKAY);
    end
    wait_packets(24 + 12 + 60 + 128);
    wait_clk(20);

    // Burst: every channel triggers at once, four 256-sample traces per link.
    for (int p = 0; p < 4; p++) begin
      mode_setting[p] = 1;
      trace_words_setting[p] = 65;
      expect_write(partition_address(p, 8'hF1), 32'd1, 4'hF, OKAY);
      expect_write(partition_address(p, 8'hF2), 32'd1, 4'hF, OKAY);
    end
    total_packets = packets_seen[0] + packets_seen[1] + packets_seen[2] + packets_seen[3];
    burst_start = dut.u_partition0.cycle;
    for (int p = 0; p < 4; p++) begin
      expect_write(partition_address(p, 8'hF0), 32'h0000_4104, 4'hF, OKAY);
    end
    wait_packets(total_packets + 16);
    burst_end = dut.u_partition0.last_packet_cycle;
    if (dut.u_partition1.last_packet_cycle > burst_end) begin
      burst_end = dut.u_partition1.last_packet_cycle;
    end
    if (dut.u_partition2.last_packet_cycle > burst_end) begin
      burst_end = dut.u_partition2.last_packet_cycle;
    end
    if (dut.u_partition3.last_packet_cycle > burst_end) begin
      burst_end = dut.u_partition3.last_packet_cycle;
    end
    wait_clk(20);

    // Sustained: a trace and a record per event, links at full rate, stream always ready.
    for (int p = 0; p < 4; p++) begin
      mode_setting[p] = 3;
      expect_write(partition_address(p, 8'hF1), 32'd3, 4'hF, OKAY);
    end
    total_packets = packets_seen[0] + packets_seen[1] + packets_seen[2] + packets_seen[3];
    sustained_words = words_seen;
    sustained_start = dut.u_partition0.cycle;
    for (int p = 0; p < 4; p++) begin
      expect_write(partition_address(p, 8'hF0), 32'h0000_4120, 4'hF, OKAY);
    end
    wait_packets(total_packets + 128);
    sustained_cycles = dut.u_partition0.cycle - sustained_start;
    sustained_words = words_seen - sustained_words;
    check(100 * sustained_words > 41 * sustained_cycles, "saturated stream below 41% of the clock");
    for (int p = 0; p < 4; p++) begin
      mode_setting[p] = 0;
      trace_words_setting[p] = 0;
      expect_write(partition_address(p, 8'hF1), 32'd0, 4'hF, OKAY);
      expect_write(partition_address(p, 8'hF2), 32'd0, 4'hF, OKAY);
    end
    wait_clk(20);

    // BIST through the TAP while a partition read is on its way
    tap_step(1'b1, 1'b0, captured[0]);
    tap_step(1'b1, 1'b0, captured[0]);
    tap_step(1'b1, 1'b0, captured[0]);
    tap_step(1'b1, 1'b0, captured[0]);
    tap_step(1'b1, 1'b0, captured[0]);
    tap_instruction(4'h1);
    tap_data(32, captured);
    check(captured == 32'h1D44_5001, $sformatf("IDCODE %h", captured));
    // History SRAM of partition 0 and trace SRAM 1 of partition 2 fail: status bits 4 and 14.
    expect_write(partition_address(0, 8'hF3), 32'h0000_0001, 4'hF, OKAY);
    expect_write(partition_address(2, 8'hF3), 32'h0000_0004, 4'hF, OKAY);
    tap_instruction(4'h9);
    tap_data(0, captured);
    wait_clk(10);
    check(dut.core_hold_all, "BIST did not start");
    expect_read(16'h0008, 32'h0000_0008, OKAY);
    fork
      expect_read(partition_address(1, 0), 32'h0000_5003, OKAY);
    join_none
    begin
      int waited;
      waited = 0;
      while (!dut.top_bist_done && waited < 100000) begin
        @(posedge clk);
        waited++;
      end
      check(waited < 100000, "BIST did not finish");
    end
    wait fork;
    wait_clk(20);
    expect_read(16'h0008, 32'h0000_000B, OKAY);
    tap_instruction(4'hA);
    tap_data(20, captured);
    check(captured[19:0] == 20'hFBFED, $sformatf("BIST status %h", captured[19:0]));

    // A clean second run passes.
    expect_write(partition_address(0, 8'hF3), 32'h0000_0000, 4'hF, OKAY);
    expect_write(partition_address(2, 8'hF3), 32'h0000_0000, 4'hF, OKAY);
    tap_instruction(4'h9);
    tap_data(0, captured);
    wait_clk(10);
    check(dut.core_hold_all, "second BIST did not start");
    while (!dut.top_bist_done) begin
      @(posedge clk);
    end
    wait_clk(20);
    expect_read(16'h0008, 32'h0000_000F, OKAY);
    tap_instruction(4'hA);
    tap_data(20, captured);
    check(captured[19:0] == 20'hFFFFD, $sformatf("BIST status after a clean run %h", captured[19:0]));
    expect_read(partition_address(1, 5), 32'h0, OKAY);
    expect_read(16'h0020, 32'h0, OKAY);

    // The stream works again after BIST.
    total_packets = packets_seen[0] + packets_seen[1] + packets_seen[2] + packets_seen[3];
    expect_write(partition_address(2, 8'hF0), 32'h0000_0004, 4'hF, OKAY);
    wait_packets(total_packets + 4);

    // Axil reset alone in mid-traffic, then an access in its first cycle after.
    axil_rst_n = 1'b0;
    wait_clk(20);
    axil_rst_n = 1'b1;
    expect_read(partition_address(0, 0), 32'h0000_5003, OKAY);

    wait_clk(50);
    check(!m_axis_tvalid, "stream not idle at the end");
    check(time_errors == 0, $sformatf("time base differs from the model in %0d cycles", time_errors));
    check(dut.u_partition3.alignment_checks > 10000, "too few sample alignment checks");
    check(blocked_handshakes == 0, $sformatf("%0d core-side transfers accepted while the core was not ready", blocked_handshakes));
    check(core_side_waits > 100, $sformatf("core-side accesses waited only %0d cycles", core_side_waits));
    check(landing_waits > 100, $sformatf("a word waited in the read register in only %0d cycles", landing_waits));

    $display("latency ARVALID to RVALID in axil_clk cycles: local %0d, global core-side %0d, partition %0d",
             latency_local, latency_global, latency_partition);
    $display("latency AWVALID to BVALID in axil_clk cycles: global core-side %0d, partition %0d",
             latency_global_write, latency_partition_write);
    $display("burst of four 65-word traces per link: last trace out of its partition %0d cycles after the first command",
             burst_end - burst_start);
    $display("saturated stream, trace and record per event: %0d words in %0d cycles (%0d%% of the clock)",
             sustained_words, sustained_cycles, 100 * sustained_words / sustained_cycles);
    $display("stream: %0d cycles with a word waiting in the FIFO read register", landing_waits);
    $display("stream: %0d words in %0d packets", words_seen,
             packets_seen[0] + packets_seen[1] + packets_seen[2] + packets_seen[3]);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAILED with %0d errors", failures);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: global timeout");
    $finish;
  end

endmodule
