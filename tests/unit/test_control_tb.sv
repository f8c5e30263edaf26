// Unit test of test_control with stand-in engines of different run lengths
`timescale 1ns / 1ps
module test_control_tb;

  logic        tck = 1'b0;
  logic        clk = 1'b0;
  logic        tck_rst_n = 1'b0;
  logic        rst_n = 1'b0;
  logic        tap_bist_start = 1'b0;
  logic [19:0] tap_bist_status;
  logic        test_mode;
  logic        bist_start;
  logic        core_hold_all;
  int          failures = 0;
  int          start_pulses = 0;

  always #25 tck = ~tck;
  always #3.846 clk = ~clk;

  // stand-in engines: 0 is the top, 1..4 the partitions
  logic [4:0]  engine_done;
  logic [17:0] engine_fail;
  logic [17:0] planned_fail = '0;
  int          run_length [5] = '{300, 300, 310, 305, 320};
  int          remaining [5];

  for (genvar e = 0; e < 5; e++) begin : g_engine
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        engine_done[e] <= 1'b0;
        remaining[e] <= 0;
      end else if (bist_start && remaining[e] == 0) begin
        engine_done[e] <= 1'b0;
        remaining[e] <= run_length[e];
      end else if (remaining[e] == 1) begin
        engine_done[e] <= 1'b1;
        remaining[e] <= 0;
      end else if (remaining[e] > 1) begin
        remaining[e] <= remaining[e] - 1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_fail <= '0;
    end else if (bist_start) begin
      engine_fail <= '0;
    end else if (remaining[0] == 100) begin
      engine_fail <= planned_fail;
    end
  end

  test_control dut (
    .tck,
    .tck_rst_n,
    .tap_test_mode(1'b0),
    .tap_bist_start,
    .tap_bist_status,
    .clk,
    .rst_n,
    .test_mode,
    .bist_start,
    .top_bist_done(engine_done[0]),
    .top_bist_fail(engine_fail[1:0]),
    .partition_bist_done(engine_done[4:1]),
    .partition_bist_fail(engine_fail[17:2]),
    .core_hold_all);

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("FAIL: %s", message);
      failures++;
    end
  endtask

  always @(posedge clk) begin
    if (bist_start) begin
      start_pulses++;
    end
  end

  // The hold must cover every engine from the pulse until the last done.
  always @(posedge clk) begin
    if (rst_n && !core_hold_all && (remaining[0] != 0 || remaining[1] != 0 || remaining[2] != 0 ||
                                    remaining[3] != 0 || remaining[4] != 0)) begin
      $display("FAIL: core_hold_all low while an engine runs at %0t", $time);
      failures++;
    end
  end

  // Update-DR of BIST_START: one tck cycle.
  task automatic tap_start();
    @(negedge tck);
    tap_bist_start = 1'b1;
    @(negedge tck);
    tap_bist_start = 1'b0;
  endtask

  task automatic tck_cycles(input int count);
    repeat (count) @(negedge tck);
  endtask

  int pulses_before;

  initial begin
    tck_cycles(3);
    tck_rst_n = 1'b1;
    rst_n = 1'b1;
    tck_cycles(4);
    check(tap_bist_status == 20'h00000, $sformatf("status after reset %h", tap_bist_status));

    // A run with failing SRAMs: FIFO1, trace SRAM 2 of partition 1 and trace SRAM 3 of
    // partition 3, status bits 3, 11 and 19.
    planned_fail = 18'b1000_0000_0100_0000_10;
    tap_start();
    tck_cycles(2);
    check(start_pulses == 1, "no start pulse");
    check(core_hold_all, "hold not set by the start");
    check(tap_bist_status[0] == 1'b0, "done while running");
    tck_cycles(60);
    check(start_pulses == 1, "more than one start pulse");
    check(!core_hold_all, "hold still set after every engine finished");
    check(tap_bist_status == {~planned_fail, 1'b0, 1'b1},
          $sformatf("status after the run %h", tap_bist_status));

    // a start while running is refused
    planned_fail = '0;
    tap_start();
    tck_cycles(10);
    tap_start();
    tck_cycles(60);
    check(start_pulses == 2, $sformatf("%0d start pulses, a start during a run was taken", start_pulses));
    check(tap_bist_status == {18'h3FFFF, 1'b0, 1'b1}, $sformatf("status after a clean run %h", tap_bist_status));

    // refused while the core is in reset
    rst_n = 1'b0;
    tck_cycles(3);
    check(tap_bist_status == 20'h00002, $sformatf("status in core reset %h", tap_bist_status));
    pulses_before = start_pulses;
    tap_start();
    tck_cycles(2);
    rst_n = 1'b1;
    tck_cycles(60);
    check(start_pulses == pulses_before, "a start issued in core reset was run");
    check(tap_bist_status == 20'h00000, $sformatf("status after the core reset %h", tap_bist_status));

    // a request caught by the core reset before it arrives is dropped
    tap_start();
    rst_n = 1'b0;
    tck_cycles(3);
    rst_n = 1'b1;
    tck_cycles(60);
    check(start_pulses == pulses_before, "a request cut by the core reset started a run");

    // trst_n alone starts nothing, also right after a request
    tap_start();
    tck_cycles(1);
    tck_rst_n = 1'b0;
    tck_cycles(4);
    tck_rst_n = 1'b1;
    tck_cycles(60);
    check(start_pulses == pulses_before + 1, $sformatf("%0d pulses around trst_n, expected one", start_pulses - pulses_before));
    tck_rst_n = 1'b0;
    tck_cycles(4);
    tck_rst_n = 1'b1;
    tck_cycles(60);
    check(start_pulses == pulses_before + 1, "trst_n alone started a run");
    check(tap_bist_status[0] == 1'b1, "done lost across trst_n");

    if (failures == 0) begin
      $display("PASS test_control_tb");
    end else begin
      $display("FAIL test_control_tb: %0d checks failed", failures);
    end
    $finish;
  end

endmodule
