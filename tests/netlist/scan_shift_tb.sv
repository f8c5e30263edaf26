// Scan shift through every chain of the netlist, with a flush and a random pattern
`timescale 1ns/1ps
module scan_shift_tb;
  `include "dut_ports.svh"

  localparam int      CHAINS = 16;
  localparam int      MARGIN = 16;
  localparam realtime SHIFT_PERIOD = 40.0;
  localparam realtime TCK_PERIOD = 50.0;
  localparam logic [3:0] SCAN_MODE = 4'h8;

  moraine_dpp dut (.*);

  tap_master u_tap (
    .tck,
    .tdo,
    .tms,
    .tdi);

  // The tester drives clk and axil_clk in phase during shift.
  always #(SHIFT_PERIOD / 2) begin
    clk = ~clk;
    axil_clk = clk;
  end

  always #(TCK_PERIOD / 2) tck = ~tck;

  int   length [CHAINS];
  int   longest;
  int   compared [CHAINS];
  int   mismatches [CHAINS];
  logic history [CHAINS][$];
  int   flip_chain = -1;
  int   flip_cycle = -1;
  int   swap_first = -1;
  int   swap_second = -1;
  int   failures = 0;

  function automatic int observed_chain(int chain);
    if (chain == swap_first) return swap_second;
    if (chain == swap_second) return swap_first;
    return chain;
  endfunction

  initial begin
    logic [3:0] captured;
    string      option;
    int         cycles;
    int         flush;

    // Chain lengths from the scan report
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +chain_length_%0d: run with the scan report's plusargs", chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end

    // Faults asked for on the command line, to see the bench fail
    if ($value$plusargs("flip_expected=%s", option)) begin
      void'($sscanf(option, "%d:%d", flip_chain, flip_cycle));
    end
    if ($value$plusargs("swap_chains=%s", option)) begin
      void'($sscanf(option, "%d:%d", swap_first, swap_second));
    end

    // Scan mode through the TAP, resets held inactive
    repeat (5) @(posedge tck);
    trst_n = 1'b1;
    u_tap.reset();
    u_tap.instruction(SCAN_MODE, captured);
    if (captured !== 4'b0001) begin
      $error("IR capture %b, expected 0001", captured);
      failures++;
    end
    u_tap.idle(2);
    if (dut.\u_jtag_tap.test_mode !== 1'b1) begin
      $error("test_mode is %b after SCAN_MODE", dut.\u_jtag_tap.test_mode );
      failures++;
    end
    @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    scan_en = 1'b1;

    // Shift. Each strobe, taken before new data goes in, must show the bit
    // that went into the same chain exactly its length of strobes earlier.
    flush = longest + MARGIN;
    cycles = flush + 2 * longest + MARGIN;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          logic seen;
          expected = history[chain][cycle - length[chain]];
          if (chain == flip_chain && cycle == flip_cycle) begin
            expected = ~expected;
          end
          seen = scan_out[observed_chain(chain)];
          compared[chain]++;
          if (seen !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 4) begin
              $error("chain %0d, strobe %0d: scan_out %b, expected %b", chain, cycle, seen, expected);
            end
          end
        end
        history[chain].push_back(cycle < flush ? logic'((cycle % 4) >= 2) : logic'($urandom_range(1)));
        scan_in[chain] = history[chain][cycle];
      end
    end

    // Summary
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %4d flops, %5d bits compared, %0d mismatches",
               chain, length[chain], compared[chain], mismatches[chain]);
      failures += mismatches[chain];
    end
    $display("scan shift: %0d cycles at %0.0f ns, %0d flush and %0d random", cycles, SHIFT_PERIOD,
             flush, cycles - flush);
    $display("scan shift: %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
