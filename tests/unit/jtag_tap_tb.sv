// Unit test of jtag_tap driven as a tester would, TMS and TDI on the falling edge
`timescale 1ns / 1ps
module jtag_tap_tb;

  logic        tck = 1'b0;
  logic        rst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        test_mode;
  logic        bist_start;
  logic [19:0] bist_status = 20'h5C396;
  int          failures = 0;
  int          start_pulses = 0;

  always #25 tck = ~tck;

  jtag_tap dut (
    .tck,
    .rst_n,
    .tms,
    .tdi,
    .tdo,
    .test_mode,
    .bist_start,
    .bist_status);

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("FAIL: %s", message);
      failures++;
    end
  endtask

  // tdo may only move on a falling edge
  always @(tdo) begin
    if ($time > 0 && tck !== 1'b0) begin
      $display("FAIL: tdo changed at %0t with tck high", $time);
      failures++;
    end
  end

  always @(negedge tck) begin
    if (bist_start) begin
      start_pulses++;
    end
  end

  // One tck cycle: drive on the falling edge, sample tdo on the rising edge.
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic move(input logic tms_value);
    logic ignored;
    step(tms_value, 1'b0, ignored);
  endtask

  task automatic reset_by_tms();
    repeat (5) move(1'b1);
    move(1'b0);
  endtask

  // From Run-Test/Idle, shift an instruction and return to Run-Test/Idle.
  task automatic load_ir(input logic [3:0] value, output logic [3:0] captured);
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, value[i], captured[i]);
    end
    move(1'b1);
    move(1'b0);
  endtask

  // From Run-Test/Idle, shift a data register of the given length and return to Run-Test/Idle.
  task automatic scan_dr(input logic [63:0] value, input int length, output logic [63:0] captured);
    captured = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, value[i], captured[i]);
    end
    move(1'b1);
    move(1'b0);
  endtask

  logic [3:0]  ir_out;
  logic [63:0] dr_out;
  int          pulses_before;

  initial begin
    repeat (3) @(negedge tck);
    rst_n = 1'b1;
    move(1'b0);

    // IDCODE after reset
    check(!test_mode, "test_mode set after reset");
    scan_dr(64'h0, 32, dr_out);
    check(dr_out[31:0] == 32'h1D44_5001, $sformatf("IDCODE read %h", dr_out[31:0]));

    // instruction capture value and BYPASS
    load_ir(4'hF, ir_out);
    check(ir_out == 4'b0001, $sformatf("IR captured %b", ir_out));
    scan_dr(64'h0000_0000_0000_00B5, 9, dr_out);
    check(dr_out[8:0] == 9'h16A, $sformatf("BYPASS gave %h", dr_out[8:0]));

    // an unused code also selects BYPASS
    load_ir(4'h3, ir_out);
    scan_dr(64'h0000_0000_0000_0003, 3, dr_out);
    check(dr_out[2:0] == 3'b110, $sformatf("code 3 gave %b", dr_out[2:0]));

    // IDCODE again after Test-Logic-Reset
    reset_by_tms();
    scan_dr(64'h0, 32, dr_out);
    check(dr_out[31:0] == 32'h1D44_5001, "IDCODE not selected after Test-Logic-Reset");

    // SCAN_MODE holds test_mode from Update-IR to the next update
    load_ir(4'h8, ir_out);
    check(test_mode, "SCAN_MODE did not set test_mode");
    scan_dr(64'h1, 1, dr_out);
    check(test_mode, "test_mode dropped during a DR scan");
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    move(1'b0);
    move(1'b0);
    check(test_mode, "test_mode dropped while shifting the IR");
    move(1'b0);
    move(1'b1);
    move(1'b1);
    check(test_mode, "test_mode dropped before the falling edge of Update-IR");
    move(1'b0);
    check(!test_mode, "test_mode still set after another instruction was updated");
    load_ir(4'h8, ir_out);
    check(test_mode, "SCAN_MODE did not set test_mode again");
    reset_by_tms();
    check(!test_mode, "Test-Logic-Reset did not clear test_mode");

    // BIST_START gives one pulse per DR scan, and no other instruction does
    pulses_before = start_pulses;
    load_ir(4'h1, ir_out);
    scan_dr(64'h0, 32, dr_out);
    load_ir(4'hA, ir_out);
    scan_dr(64'h0, 20, dr_out);
    check(start_pulses == pulses_before, "a pulse without BIST_START");
    load_ir(4'h9, ir_out);
    check(start_pulses == pulses_before, "a pulse at Update-IR");
    scan_dr(64'h0, 1, dr_out);
    check(start_pulses == pulses_before + 1, "no pulse at Update-DR of BIST_START");
    check(dr_out[0] == 1'b0, "BIST_START does not shift through one bypass bit");
    scan_dr(64'h0, 1, dr_out);
    check(start_pulses == pulses_before + 2, "second BIST_START scan gave no pulse");

    // BIST_STATUS is 20 bits long and captures the status input
    load_ir(4'hA, ir_out);
    scan_dr(64'h0000_0000_0000_0ABC, 32, dr_out);
    check(dr_out[19:0] == 20'h5C396, $sformatf("BIST_STATUS read %h", dr_out[19:0]));
    check(dr_out[31:20] == 12'hABC, $sformatf("BIST_STATUS is not 20 bits long: %h", dr_out[31:20]));
    bist_status = 20'hC0FF1;
    scan_dr(64'h0, 20, dr_out);
    check(dr_out[19:0] == 20'hC0FF1, $sformatf("BIST_STATUS second read %h", dr_out[19:0]));
    check(!test_mode, "test_mode set by BIST_STATUS");

    // trst_n returns to IDCODE
    load_ir(4'h8, ir_out);
    rst_n = 1'b0;
    #60;
    check(!test_mode, "rst_n did not clear test_mode");
    rst_n = 1'b1;
    move(1'b0);
    scan_dr(64'h0, 32, dr_out);
    check(dr_out[31:0] == 32'h1D44_5001, "IDCODE not selected after rst_n");

    if (failures == 0) begin
      $display("PASS jtag_tap_tb");
    end else begin
      $display("FAIL jtag_tap_tb: %0d checks failed", failures);
    end
    $finish;
  end

endmodule
