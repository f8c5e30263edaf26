// Unit test of memory_bist at both levels, with the macros' behavioral models
`timescale 1ns / 1ps
module memory_bist_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  int   failures = 0;

  always #3.846 clk = ~clk;

  // partition level
  logic       partition_hold;
  logic       partition_done;
  logic [3:0] partition_fail;
  logic       partition_bist_enable;
  int         partition_errors;
  int         partition_reads;

  memory_bist_harness #(.NUM_1P(1), .NUM_2P(3)) partition (
    .clk,
    .rst_n,
    .start,
    .core_hold(partition_hold),
    .done(partition_done),
    .fail(partition_fail),
    .bist_enable(partition_bist_enable),
    .functional_errors(partition_errors),
    .functional_reads(partition_reads));

  // top level
  logic       top_hold;
  logic       top_done;
  logic [1:0] top_fail;
  logic       top_bist_enable;
  int         top_errors;
  int         top_reads;

  memory_bist_harness #(.NUM_1P(2), .NUM_2P(0)) top (
    .clk,
    .rst_n,
    .start,
    .core_hold(top_hold),
    .done(top_done),
    .fail(top_fail),
    .bist_enable(top_bist_enable),
    .functional_errors(top_errors),
    .functional_reads(top_reads));

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("FAIL: %s", message);
      failures++;
    end
  endtask

  // Pulses start, then returns the cycles from the start edge until done.
  task automatic run_bist(output int cycles, output int top_cycles);
    int count;
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    count = 0;
    cycles = -1;
    top_cycles = -1;
    while ((cycles < 0 || top_cycles < 0) && count < 100000) begin
      #1;
      count++;
      if (partition_done && cycles < 0) begin
        cycles = count;
      end
      if (top_done && top_cycles < 0) begin
        top_cycles = count;
      end
      @(posedge clk);
    end
  endtask

  // register that the hold covers BIST_EN with margin on both sides
  int hold_rise;
  int enable_rise;
  int enable_fall;
  int hold_fall;
  int now_cycle = 0;
  logic hold_seen;
  logic enable_seen;
  always @(posedge clk) begin
    now_cycle <= now_cycle + 1;
    hold_seen <= partition_hold;
    enable_seen <= partition_bist_enable;
    if (partition_hold && !hold_seen) hold_rise = now_cycle;
    if (!partition_hold && hold_seen) hold_fall = now_cycle;
    if (partition_bist_enable && !enable_seen) enable_rise = now_cycle;
    if (!partition_bist_enable && enable_seen) enable_fall = now_cycle;
  end

  // Stuck bits. The simulator cannot force one element of an unpacked array, so the
  // faulty bit is put back on every falling edge, between any write and the next read.
  logic stuck_history = 1'b0;
  logic stuck_trace = 1'b0;
  logic stuck_fifo = 1'b0;
  always @(negedge clk) begin
    if (stuck_history) partition.g_1p[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[300][17] = 1'b0;
    if (stuck_trace) partition.g_2p[2].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[511][0] = 1'b1;
    if (stuck_fifo) top.g_1p[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[0][63] = 1'b1;
  end

  // Inversion coupling: a rising write on word 10 bit 3 of trace macro 1 flips word 11 bit 3.
  logic coupling = 1'b0;
  logic aggressor_seen = 1'b0;
  always @(negedge clk) begin
    if (coupling && partition.g_2p[1].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[10][3] && !aggressor_seen) begin
      partition.g_2p[1].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[11][3] = ~partition.g_2p[1].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[11][3];
    end
    aggressor_seen = partition.g_2p[1].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[10][3];
  end

  // backgrounds written to the history macro
  logic [3:0] backgrounds = '0;
  always @(posedge clk) begin
    if (partition.u_bist.bist_1p_write[0]) begin
      case (partition.u_bist.bist_1p_write_data[63:0])
        64'h0000_0000_0000_0000: backgrounds[0] <= 1'b1;
        64'hFFFF_FFFF_FFFF_FFFF: backgrounds[1] <= 1'b1;
        64'h5555_5555_5555_5555: backgrounds[2] <= 1'b1;
        64'hAAAA_AAAA_AAAA_AAAA: backgrounds[3] <= 1'b1;
        default: begin
          $display("FAIL: unexpected BIST write data %h", partition.u_bist.bist_1p_write_data[63:0]);
          failures++;
        end
      endcase
    end
  end

  int cycles;
  int top_cycles;
  int reads_before;

  initial begin
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;

    // functional traffic before any run
    repeat (3000) @(posedge clk);
    check(partition_reads > 1000 && top_reads > 1000, "functional reads did not happen");
    check(partition_errors == 0 && top_errors == 0, "functional read data wrong before BIST");
    check(!partition_done && !top_done && partition_fail == 0 && top_fail == 0, "status not clear after reset");

    // clean run
    run_bist(cycles, top_cycles);
    $display("clean run: done %0d cycles after start (partition), %0d (top), fail %b %b", cycles, top_cycles, partition_fail, top_fail);
    check(cycles > 0 && cycles == top_cycles, "runs did not finish together");
    check(cycles < 100000, "run too long");
    check(partition_fail == 0 && top_fail == 0, "clean macros reported a fail");
    check(enable_rise - hold_rise >= 3, "BIST_EN rose too soon after the hold");
    check(hold_fall - enable_fall >= 2, "hold fell too soon after BIST_EN");
    check(!partition_hold && !top_hold, "hold still high with done");
    $display("hold to BIST_EN %0d cycles, BIST_EN high %0d cycles, BIST_EN low to release %0d cycles",
             enable_rise - hold_rise, enable_fall - enable_rise, hold_fall - enable_fall);

    check(backgrounds == 4'b1111, "not every background was written");

    // functional traffic resumes
    reads_before = partition_reads;
    repeat (2000) @(posedge clk);
    check(partition_reads > reads_before + 1000, "no functional reads after BIST");
    check(partition_errors == 0 && top_errors == 0, "functional read data wrong after BIST");
    check(partition_done && top_done, "done did not hold");

    // a start during a run is ignored
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    repeat (5000) @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    repeat (cycles - 5000 - 3) @(posedge clk);
    check(!partition_done, "done too early after second start");
    repeat (4) @(posedge clk);
    check(partition_done && partition_fail == 0, "second start disturbed the run");

    // stuck-at 0 in the history macro
    stuck_history = 1'b1;
    run_bist(cycles, top_cycles);
    stuck_history = 1'b0;
    $display("stuck-at-0 in 1P macro: fail %b %b", partition_fail, top_fail);
    check(partition_fail == 4'b0001 && top_fail == 2'b00, "stuck-at-0 in the 1P macro not reported alone");

    // stuck-at 1 in trace macro 2
    stuck_trace = 1'b1;
    run_bist(cycles, top_cycles);
    stuck_trace = 1'b0;
    $display("stuck-at-1 in 2P macro 2: fail %b %b", partition_fail, top_fail);
    check(partition_fail == 4'b1000 && top_fail == 2'b00, "stuck-at-1 in 2P macro 2 not reported alone");

    // coupling fault in trace macro 1
    coupling = 1'b1;
    run_bist(cycles, top_cycles);
    coupling = 1'b0;
    $display("coupling fault in 2P macro 1: fail %b %b", partition_fail, top_fail);
    check(partition_fail == 4'b0100 && top_fail == 2'b00, "coupling fault in 2P macro 1 not reported alone");

    // stuck bit in the second FIFO macro of the top
    stuck_fifo = 1'b1;
    run_bist(cycles, top_cycles);
    stuck_fifo = 1'b0;
    $display("stuck-at-1 in top macro 1: fail %b %b", partition_fail, top_fail);
    check(partition_fail == 4'b0000 && top_fail == 2'b10, "stuck-at-1 in top macro 1 not reported alone");

    // a clean run clears the fail bits
    run_bist(cycles, top_cycles);
    check(partition_fail == 0 && top_fail == 0, "fail bits not cleared by the next run");

    // rst_n clears the status
    rst_n <= 1'b0;
    repeat (16) @(posedge clk);
    check(!partition_done && !top_done && !partition_hold, "rst_n did not clear the status");
    rst_n <= 1'b1;
    repeat (100) @(posedge clk);

    if (failures == 0) begin
      $display("PASS memory_bist_tb");
    end else begin
      $display("FAIL memory_bist_tb: %0d checks failed", failures);
    end
    $finish;
  end

endmodule
