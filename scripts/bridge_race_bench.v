// Timing bench of the AXI4-Lite slave's bridge launch when axil_rst_n cuts a transfer
`timescale 1ns/1ps

module bridge_race_bench;

  localparam real CLK_HALF_PERIOD = 3.846;
  localparam real AXIL_PERIOD = 15.384;
  localparam real HOST_DELAY = 1.0;
  localparam real STAGE_DELAY = 0.2;
  localparam real MODEL_DELAY = 0.5;
  localparam integer ACKNOWLEDGE_EDGES = 3;
  localparam integer RESET_CYCLES = 10;
  localparam integer TIMEOUT_CYCLES = 40;

  // Host values
  // The earlier write leaves its data in the bridge registers, so that a stale
  // register shows in the request of the transfer under test.
  localparam [15:0] EARLIER_ADDRESS = 16'h0018;
  localparam [31:0] EARLIER_DATA = 32'hAAAA_5555;
  localparam [3:0]  EARLIER_STROBE = 4'hF;
  localparam [15:0] READ_ADDRESS = 16'h1A5C;
  localparam [15:0] WRITE_ADDRESS = 16'h1C30;
  localparam [31:0] WRITE_DATA = 32'h5A3C_C3A5;
  localparam [3:0]  WRITE_STROBE = 4'h7;
  localparam [15:0] OTHER_READ_ADDRESS = 16'h1264;
  localparam [15:0] OTHER_WRITE_ADDRESS = 16'h0020;
  localparam [31:0] OTHER_DATA = 32'h0FF0_9669;
  localparam [3:0]  OTHER_STROBE = 4'hB;
  localparam [31:0] READ_DATA = 32'h600D_F00D;

  // Clocks
  reg clk = 1'b0;
  reg axil_clk = 1'b0;

  always #(CLK_HALF_PERIOD) clk = ~clk;

  always @(posedge clk) axil_clk <= ~axil_clk;

  // Reset synchronizer of the top
  // The pin clears the outputs' copy at once and reaches the registers' copy
  // at the second axil_clk edge, as u_axil_reset does outside test mode.
  reg axil_rst_n = 1'b0;
  reg [1:0] async_stages = 2'b00;
  reg [1:0] sync_stages = 2'b00;
  wire slave_rst_n;
  wire slave_sync_rst_n;

  always @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) async_stages <= 2'b00;
    else async_stages <= {async_stages[0], 1'b1};
  end

  always @(posedge axil_clk) sync_stages <= {sync_stages[0], axil_rst_n};

  assign slave_rst_n = async_stages[1];
  assign #(STAGE_DELAY) slave_sync_rst_n = sync_stages[1];

  // Slave under test
  reg  [15:0] awaddr = 16'h0000;
  reg         awvalid = 1'b0;
  reg  [31:0] wdata = 32'h0000_0000;
  reg  [3:0]  wstrb = 4'h0;
  reg         wvalid = 1'b0;
  reg  [15:0] araddr = 16'h0000;
  reg         arvalid = 1'b0;
  wire        awready;
  wire        wready;
  wire [1:0]  bresp;
  wire        bvalid;
  wire        arready;
  wire [31:0] rdata;
  wire [1:0]  rresp;
  wire        rvalid;
  wire        bridge_request;
  wire        bridge_write;
  wire [10:0] bridge_address;
  wire [31:0] bridge_write_data;
  wire [3:0]  bridge_write_strobe;
  reg         bridge_acknowledge = 1'b0;

  axil_slave dut (
    .clk(axil_clk),
    .rst_n(slave_rst_n),
    .sync_rst_n(slave_sync_rst_n),
    .s_axil_awaddr(awaddr),
    .s_axil_awvalid(awvalid),
    .s_axil_awready(awready),
    .s_axil_wdata(wdata),
    .s_axil_wstrb(wstrb),
    .s_axil_wvalid(wvalid),
    .s_axil_wready(wready),
    .s_axil_bresp(bresp),
    .s_axil_bvalid(bvalid),
    .s_axil_bready(1'b1),
    .s_axil_araddr(araddr),
    .s_axil_arvalid(arvalid),
    .s_axil_arready(arready),
    .s_axil_rdata(rdata),
    .s_axil_rresp(rresp),
    .s_axil_rvalid(rvalid),
    .s_axil_rready(1'b1),
    .core_ready(1'b1),
    .bist_done(1'b1),
    .bist_pass(1'b1),
    .stream_idle(1'b1),
    .bridge_request(bridge_request),
    .bridge_write(bridge_write),
    .bridge_address(bridge_address),
    .bridge_write_data(bridge_write_data),
    .bridge_write_strobe(bridge_write_strobe),
    .bridge_acknowledge(bridge_acknowledge),
    .bridge_read_data(READ_DATA));

  initial $sdf_annotate(`SDF_FILE, dut);

  // Register file model on clk
  // Every request is printed with the registers at the first clk edge that
  // sees it. A register that changes while the request is held, and a request
  // or register that is X or Z at a sampling edge, are counted as well.
  reg         model_on = 1'b0;
  reg  [1:0]  phase = 2'd0;
  integer     held = 0;
  integer     requests = 0;
  integer     changes = 0;
  integer     unknowns = 0;
  integer     trial = 0;
  reg  [47:0] seen = 48'd0;
  wire [47:0] registers = {bridge_write, bridge_address, bridge_write_data, bridge_write_strobe};

  always @(posedge clk) begin
    if (!model_on) begin
      held = 0;
      bridge_acknowledge <= #(MODEL_DELAY) 1'b0;
    end else if (bridge_request !== 1'b0 && bridge_request !== 1'b1) begin
      unknowns = unknowns + 1;
      $display("UNKNOWN %0d %0d request %b at %0.3f ns", trial, phase, bridge_request, $realtime);
    end else if (bridge_request) begin
      if (^registers === 1'bx) begin
        unknowns = unknowns + 1;
        $display("UNKNOWN %0d %0d registers %h at %0.3f ns", trial, phase, registers, $realtime);
      end
      if (held == 0) begin
        seen = registers;
        if (phase == 2'd2) requests = requests + 1;
        $display("REQUEST %0d %0d %h %h %h %h", trial, phase, bridge_write, bridge_address, bridge_write_data,
                 bridge_write_strobe);
      end else if (registers !== seen) begin
        changes = changes + 1;
        $display("CHANGED %0d %0d %h %h %h %h", trial, phase, bridge_write, bridge_address, bridge_write_data,
                 bridge_write_strobe);
      end
      held = held + 1;
      if (held == ACKNOWLEDGE_EDGES) bridge_acknowledge <= #(MODEL_DELAY) 1'b1;
    end else begin
      held = 0;
      bridge_acknowledge <= #(MODEL_DELAY) 1'b0;
    end
  end

  // Host
  integer trials_file;
  integer fields;
  integer offset;
  integer cycles;
  reg [8*8-1:0] kind;
  reg [8*8-1:0] variant;
  reg         ready;
  reg         earlier_done;
  reg [1024*8-1:0] trials_path;

  task cut;
    begin
      axil_rst_n = 1'b0;
      arvalid = 1'b0;
      awvalid = 1'b0;
      wvalid = 1'b0;
      if (variant == "changed") begin
        araddr = OTHER_READ_ADDRESS;
        awaddr = OTHER_WRITE_ADDRESS;
        wdata = OTHER_DATA;
        wstrb = OTHER_STROBE;
      end else if (variant == "zero") begin
        araddr = 16'h0000;
        awaddr = 16'h0000;
        wdata = 32'h0000_0000;
        wstrb = 4'h0;
      end
    end
  endtask

  function handshake_ready(input dummy);
    handshake_ready = (kind == "read") ? arready : (awready && wready);
  endfunction

  initial begin
    if (!$value$plusargs("trials=%s", trials_path)) begin
      $display("ERROR no +trials= file");
      $finish;
    end
    $display("EXPECTED earlier 1 %h %h %h", EARLIER_ADDRESS[12:2], EARLIER_DATA, EARLIER_STROBE);
    $display("EXPECTED read 0 %h - -", READ_ADDRESS[12:2]);
    $display("EXPECTED write 1 %h %h %h", WRITE_ADDRESS[12:2], WRITE_DATA, WRITE_STROBE);
    trials_file = $fopen(trials_path, "r");
    if (trials_file == 0) begin
      $display("ERROR cannot open %0s", trials_path);
      $finish;
    end

    while (!$feof(trials_file)) begin
      fields = $fscanf(trials_file, "%d %s %s %d\n", trial, kind, variant, offset);
      if (fields == 4) begin

        // Reset, then the register file model
        axil_rst_n = 1'b0;
        model_on = 1'b0;
        phase = 2'd0;
        repeat (RESET_CYCLES) @(posedge axil_clk);
        #(HOST_DELAY);
        axil_rst_n = 1'b1;
        model_on = 1'b1;
        repeat (4) @(posedge axil_clk);

        // Earlier write
        phase = 2'd1;
        #(HOST_DELAY);
        awaddr = EARLIER_ADDRESS;
        wdata = EARLIER_DATA;
        wstrb = EARLIER_STROBE;
        araddr = 16'h0000;
        awvalid = 1'b1;
        wvalid = 1'b1;
        cycles = 0;
        earlier_done = 1'b0;
        while (!earlier_done && cycles < TIMEOUT_CYCLES) begin
          @(posedge axil_clk);
          earlier_done = awready && wready;
          cycles = cycles + 1;
        end
        #(HOST_DELAY);
        awvalid = 1'b0;
        wvalid = 1'b0;
        earlier_done = 1'b0;
        while (!earlier_done && cycles < TIMEOUT_CYCLES) begin
          @(posedge axil_clk);
          earlier_done = bvalid === 1'b1;
          cycles = cycles + 1;
        end
        while ((bridge_request !== 1'b0 || bridge_acknowledge !== 1'b0) && cycles < TIMEOUT_CYCLES) begin
          @(posedge axil_clk);
          cycles = cycles + 1;
        end
        repeat (2) @(posedge axil_clk);

        // Transfer under test, VALID up after edge 0 and taken at edge 2
        phase = 2'd2;
        requests = 0;
        changes = 0;
        unknowns = 0;
        #(HOST_DELAY);
        if (kind == "read") begin
          araddr = READ_ADDRESS;
          arvalid = 1'b1;
        end else begin
          awaddr = WRITE_ADDRESS;
          wdata = WRITE_DATA;
          wstrb = WRITE_STROBE;
          awvalid = 1'b1;
          wvalid = 1'b1;
        end
        @(posedge axil_clk);
        if (offset < 0) begin
          #(AXIL_PERIOD + offset / 1000.0);
          ready = handshake_ready(1'b0);
          cut;
        end else begin
          @(posedge axil_clk);
          ready = handshake_ready(1'b0);
          if (offset < HOST_DELAY * 1000.0) begin
            #(offset / 1000.0);
          end else begin
            #(HOST_DELAY);
            arvalid = 1'b0;
            awvalid = 1'b0;
            wvalid = 1'b0;
            #((offset - HOST_DELAY * 1000.0) / 1000.0);
          end
          cut;
        end

        // Pin held low, then the verdict of the trial
        repeat (RESET_CYCLES) @(posedge axil_clk);
        $display("TRIAL %0d %0s %0s %0d ready %b earlier %0d requests %0d changed %0d unknown %0d",
                 trial, kind, variant, offset, ready, cycles < TIMEOUT_CYCLES, requests, changes, unknowns);
      end else if (!$feof(trials_file)) begin
        $display("ERROR unreadable line in %0s", trials_path);
        $finish;
      end
    end
    $display("DONE");
    $finish;
  end

endmodule
