// Memory BIST of every SRAM on the final netlist, started and read back through the TAP as the test sequence gives it
`timescale 1ns/1ps
module bist_tb;
  import test_sequences::*;
  `include `DUT_PORTS

  localparam realtime     TCK_OFFSET = 3.1;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0008;
  localparam int          SRAMS = `DUT_SRAMS;
  localparam int          PARTITIONS = 4;
  localparam int          PARTITION_SRAMS = (SRAMS - 2) / PARTITIONS;

  `DUT dut (.*);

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
    if ((index - 2) % PARTITION_SRAMS == 0) begin
      return $sformatf("partition %0d history", (index - 2) / PARTITION_SRAMS);
    end
    return $sformatf("partition %0d trace %0d", (index - 2) / PARTITION_SRAMS, (index - 2) % PARTITION_SRAMS - 1);
  endfunction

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
    logic [63:0] seen;
    logic [63:0] status;
    logic [31:0] register;
    logic [1:0]  response;
    int          wrong;

    // Status length against the SRAM count
    if (BIST_STATUS_BITS != SRAMS + 2) begin
      $fatal(1, "BIST_STATUS has %0d bits, but done, core reset and %0d pass bits make %0d", BIST_STATUS_BITS,
             SRAMS, SRAMS + 2);
    end

    // Resets, then the TAP
    repeat (BIST_CORE_RESET_CYCLES) @(negedge clk);
    rst_n = BIST_PINS.rst_n;
    axil_rst_n = BIST_PINS.axil_rst_n;
    scan_en = BIST_PINS.scan_en;
    repeat (BIST_TRST_CYCLES) @(negedge tck);
    trst_n = 1'b1;

    // Steps of the sequence, the last being the status read after the run
    foreach (BIST_STEPS[i]) begin
      u_tap.play(BIST_STEPS[i], seen, wrong);
      if (BIST_STEPS[i].read_bits != 0) begin
        $display("bist: step %2d, %s: %h", i + 1, BIST_STEPS[i].name, u_tap.value(BIST_STEPS[i], seen));
      end else begin
        $display("bist: step %2d, %s, until %0.1f us", i + 1, BIST_STEPS[i].name, $realtime / 1000.0);
      end
      if (wrong != 0) begin
        $error("step %0d, %s: %0d TDO bits differ from the expected ones", i + 1, BIST_STEPS[i].name, wrong);
        failures++;
      end
    end
    if (BIST_STEPS[BIST_STEPS_COUNT - 1].read_bits != BIST_STATUS_BITS) begin
      $fatal(1, "the sequence does not end with a BIST_STATUS read");
    end
    status = u_tap.value(BIST_STEPS[BIST_STEPS_COUNT - 1], seen);

    // Pass bits
    $display("bist: done %b, core in reset %b", status[0], status[1]);
    for (int sram = 0; sram < SRAMS; sram++) begin
      $display("bist: bit %2d %s %s", sram + 2, sram_name(sram), status[sram + 2] === 1'b1 ? "pass" : "MISSING");
    end

    // The same result in the register file, once the core is ready again
    for (int polls = 0; polls < 20; polls++) begin
      axil_read(STATUS_ADDRESS, register, response);
      if (register[0] === 1'b1) begin
        break;
      end
    end
    $display("bist: STATUS register %h, response %b", register, response);
    if (response !== 2'b00 || register[2:0] !== 3'b111) begin
      $error("STATUS register %h (response %b), expected core_ready, bist_done and bist_pass", register, response);
      failures++;
    end

    $display("bist netlist: %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
