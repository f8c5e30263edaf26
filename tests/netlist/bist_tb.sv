// Memory BIST of all 18 SRAMs on the final netlist, started and read back through the TAP
`timescale 1ns/1ps
module bist_tb;
  `include "dut_ports.svh"

  localparam realtime CLK_PERIOD = 7.6923;
  localparam realtime TCK_PERIOD = 50.0;
  localparam realtime TCK_OFFSET = 3.1;
  localparam realtime RUN_LIMIT = 400_000.0;
  localparam logic [3:0]  IDCODE = 4'h1;
  localparam logic [3:0]  BIST_START = 4'h9;
  localparam logic [3:0]  BIST_STATUS = 4'hA;
  localparam logic [31:0] IDCODE_VALUE = 32'h1D44_5001;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0008;
  localparam int          STATUS_BITS = 20;
  localparam int          SRAMS = 18;

  moraine_dpp dut (.*);

  tap_master u_tap (
    .tck,
    .tdo,
    .tms,
    .tdi);

  // axil_clk is clk divided by two, its rising edges on every other rising edge of clk.
  always #(CLK_PERIOD / 2) begin
    clk = ~clk;
    if (clk) begin
      axil_clk = ~axil_clk;
    end
  end

  initial begin
    #(TCK_OFFSET);
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  int failures = 0;

  function automatic string sram_name(int index);
    if (index < 2) begin
      return $sformatf("top FIFO %0d", index);
    end
    if ((index - 2) % 4 == 0) begin
      return $sformatf("partition %0d history", (index - 2) / 4);
    end
    return $sformatf("partition %0d trace %0d", (index - 2) / 4, (index - 2) % 4 - 1);
  endfunction

  task automatic read_status(output logic [STATUS_BITS-1:0] status);
    logic [63:0] captured;
    u_tap.data(STATUS_BITS, '0, captured);
    status = captured[STATUS_BITS-1:0];
  endtask

  task automatic axil_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge axil_clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do @(posedge axil_clk); while (s_axil_arready !== 1'b1);
    @(negedge axil_clk);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    while (s_axil_rvalid !== 1'b1) @(posedge axil_clk);
    data = s_axil_rdata;
    response = s_axil_rresp;
    @(negedge axil_clk);
    s_axil_rready = 1'b0;
  endtask

  initial begin
    logic [63:0]            captured;
    logic [3:0]             instruction;
    logic [STATUS_BITS-1:0] status;
    logic [31:0]            register;
    logic [1:0]             response;
    realtime                started;
    int                     polls;

    // Resets at their minimum lengths and more
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (5) @(negedge tck);
    trst_n = 1'b1;

    // IDCODE after Test-Logic-Reset
    u_tap.reset();
    u_tap.data(32, '0, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      $error("IDCODE read %h, expected %h", captured[31:0], IDCODE_VALUE);
      failures++;
    end
    u_tap.instruction(IDCODE, instruction);
    u_tap.data(32, '0, captured);
    $display("bist: IDCODE %h", captured[31:0]);
    if (captured[31:0] !== IDCODE_VALUE) begin
      $error("IDCODE by instruction read %h, expected %h", captured[31:0], IDCODE_VALUE);
      failures++;
    end

    // Core running, no result yet
    u_tap.instruction(BIST_STATUS, instruction);
    if (instruction !== 4'b0001) begin
      $error("IR capture %b, expected 0001", instruction);
      failures++;
    end
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[1] !== 1'b0 && polls < 20);
    $display("bist: status before the run %b", status);
    if (status !== '0) begin
      $error("status %b before the run, expected all zero with the core running", status);
      failures++;
    end

    // Run
    u_tap.instruction(BIST_START, instruction);
    u_tap.data(1, '0, captured);
    started = $realtime;
    u_tap.instruction(BIST_STATUS, instruction);
    do begin
      read_status(status);
    end while (status[0] !== 1'b1 && $realtime - started < RUN_LIMIT);
    $display("bist: done after %0.1f us, status %b", ($realtime - started) / 1000.0, status);

    // Pass bits
    if (status[0] !== 1'b1) begin
      $error("BIST not done within %0.0f us", RUN_LIMIT / 1000.0);
      failures++;
    end
    if (status[1] !== 1'b0) begin
      $error("core shown in reset after the run");
      failures++;
    end
    for (int sram = 0; sram < SRAMS; sram++) begin
      $display("bist: bit %2d %s %s", sram + 2, sram_name(sram), status[sram + 2] === 1'b1 ? "pass" : "MISSING");
      if (status[sram + 2] !== 1'b1) begin
        $error("no pass bit for %s", sram_name(sram));
        failures++;
      end
    end

    // The same result in the register file, once the core is ready again
    polls = 0;
    do begin
      axil_read(STATUS_ADDRESS, register, response);
      polls++;
    end while (register[0] !== 1'b1 && polls < 20);
    $display("bist: STATUS register %h, response %b", register, response);
    if (response !== 2'b00 || register[2:0] !== 3'b111) begin
      $error("STATUS register %h (response %b), expected core_ready, bist_done and bist_pass", register, response);
      failures++;
    end

    $display("bist netlist: %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
