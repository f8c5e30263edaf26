// BIST_STATUS captured just after rst_n falls, following a failing BIST run, on the final netlist
`timescale 1ns/1ps
module bist_reset_tb;
  import test_sequences::*;
  `include `DUT_PORTS

  localparam realtime TCK_OFFSET = 3.1;
  localparam int      SRAMS = `DUT_SRAMS;

  `DUT dut (.*);

  tap_master u_tap (
    .tck,
    .tdo,
    .tms,
    .tdi);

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

  function automatic int pass_bits(logic [63:0] status);
    int count = 0;
    for (int sram = 0; sram < SRAMS; sram++) begin
      count += int'(status[sram + 2] === 1'b1);
    end
    return count;
  endfunction

  task automatic play_steps(input tap_step_t steps [], input int last, input string label);
    logic [63:0] seen;
    int          wrong;
    for (int i = 0; i < last; i++) begin
      u_tap.play(steps[i], seen, wrong);
      if (wrong != 0) begin
        $error("%s, step %0d, %s: %0d TDO bits differ from the expected ones", label, i + 1, steps[i].name, wrong);
        failures++;
      end
    end
  endtask

  // The capture is the rising edge that leaves Capture-DR, the cycle before
  // the first bit shifted out. rst_n falls on the falling edge that starts
  // the cycle edges - 1 cycles ahead of it, so the capture is exactly the
  // edges-th rising edge after the fall. Where that cycle lies ahead of the
  // scan, the TAP waits in Run-Test/Idle first.
  task automatic capture_after_reset(input tap_step_t step, input int edges, output logic [63:0] status,
                                     output int wrong);
    logic [63:0] seen;
    int          lead;
    lead = step.read_first - edges;
    fork
      begin
        if (lead < 0) begin
          u_tap.idle(-lead);
        end
        u_tap.play(step, seen, wrong);
      end
      begin
        repeat (lead < 0 ? 1 : lead + 1) @(negedge tck);
        rst_n = 1'b0;
      end
    join
    status = u_tap.value(step, seen);
  endtask

  initial begin
    tap_step_t   steps [];
    logic [63:0] seen;
    logic [63:0] status;
    int          wrong;
    int          last;
    string       label;

    if (BIST_STATUS_BITS != SRAMS + 2) begin
      $fatal(1, "BIST_STATUS has %0d bits, but done, core reset and %0d pass bits make %0d", BIST_STATUS_BITS,
             SRAMS, SRAMS + 2);
    end
    last = BIST_RESET_STEPS_COUNT - 1;
    if (BIST_RESET_STEPS[last].read_bits != BIST_STATUS_BITS || BIST_RESET_STEPS[last - 1].read_bits !=
        BIST_STATUS_BITS) begin
      $fatal(1, "a try does not end with the status after the run and the status after rst_n");
    end

    // Resets, then the TAP
    repeat (BIST_CORE_RESET_CYCLES) @(negedge clk);
    rst_n = BIST_PINS.rst_n;
    axil_rst_n = BIST_PINS.axil_rst_n;
    scan_en = BIST_PINS.scan_en;
    repeat (BIST_TRST_CYCLES) @(negedge tck);
    trst_n = 1'b1;
    steps = BIST_RESET_ENTRY;
    play_steps(steps, BIST_RESET_ENTRY_COUNT, "entry");

    // One failing run and one capture per edge
    steps = BIST_RESET_STEPS;
    foreach (BIST_RESET_EDGES[try_index]) begin
      automatic int edges = BIST_RESET_EDGES[try_index];
      label = $sformatf("edge %0d", edges);
      play_steps(steps, last - 1, label);

      // Status of the run, which must have failed for the capture to tell anything
      u_tap.play(steps[last - 1], seen, wrong);
      status = u_tap.value(steps[last - 1], seen);
      $display("bist reset: edge %0d, status after the run %h, done %b, %0d of %0d pass bits", edges,
               status[BIST_STATUS_BITS - 1:0], status[0], pass_bits(status), SRAMS);
      if (status[0] !== 1'b1 || status[1] !== 1'b0 || pass_bits(status) == SRAMS) begin
        $error("edge %0d: the run before the reset did not end with a fault (status %h)", edges,
               status[BIST_STATUS_BITS - 1:0]);
        failures++;
      end

      // Capture after rst_n falls
      capture_after_reset(steps[last], edges, status, wrong);
      $display("bist reset: edge %0d, status after rst_n %h, done %b, core in reset %b, %0d pass bits", edges,
               status[BIST_STATUS_BITS - 1:0], status[0], status[1], pass_bits(status));
      if (wrong != 0 || status[BIST_STATUS_BITS - 1:0] !== BIST_RESET_STATUS[BIST_STATUS_BITS - 1:0]) begin
        $error("capture at rising tck edge %0d after rst_n fell: BIST_STATUS %h, done %b, core in reset %b, %0d pass bits set, expected %h",
               edges, status[BIST_STATUS_BITS - 1:0], status[0], status[1], pass_bits(status),
               BIST_RESET_STATUS[BIST_STATUS_BITS - 1:0]);
        failures++;
      end

      // Release for the next run
      @(negedge clk);
      rst_n = BIST_PINS.rst_n;
      repeat (BIST_CORE_RESET_CYCLES) @(negedge clk);
    end

    $display("bist reset netlist: %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
