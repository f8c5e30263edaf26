// Scan mode through the TAP, then shift and capture through every chain of the netlist, as the test sequences give them
`timescale 1ns/1ps
module scan_shift_tb;
  import test_sequences::*;
  `include `DUT_PORTS

  `DUT dut (.*);

  tap_master u_tap (
    .tck,
    .tdo,
    .tms,
    .tdi);

  always #(TCK_PERIOD / 2) tck = ~tck;

  logic history [CHAINS][$];
  int   compared [CHAINS];
  int   mismatches [CHAINS];
  int   captured_known [CHAINS];
  int   captured_changed [CHAINS];
  int   captured_unshifted [CHAINS];
  int   captured_unknown [CHAINS];
  int   shifts = 0;
  int   capture_at = -1;
  int   flip_chain = -1;
  int   flip_cycle = -1;
  int   swap_first = -1;
  int   swap_second = -1;
  bit   hold_scan_en = 1'b0;
  int   failures = 0;

  function automatic int observed_chain(int chain);
    if (chain == swap_first) return swap_second;
    if (chain == swap_second) return swap_first;
    return chain;
  endfunction

  // clk and axil_clk in phase, low in the first half of each cycle
  task automatic clock_cycle(input clocks_t clocks);
    realtime period;
    period = clocks == CAPTURE ? CLK_PERIOD : SHIFT_PERIOD;
    #(period / 2);
    if (clocks != STOPPED) begin
      clk = 1'b1;
      axil_clk = 1'b1;
    end
    #(period / 2);
    clk = 1'b0;
    axil_clk = 1'b0;
  endtask

  // Strobe of one shift cycle. In the chain's length of cycles after the
  // capture scan_out carries the captured state, and elsewhere it must show
  // the bit that went into the same chain exactly its length of cycles earlier.
  // The captured state is held against the loaded one and against the loaded
  // one moved on by a shift, which a capture edge with scan_en high would give.
  task automatic strobe();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic loaded;
      logic shifted;
      logic expected;
      logic seen;
      if (shifts < CHAIN_LENGTH[chain]) begin
        continue;
      end
      loaded = history[chain][shifts - CHAIN_LENGTH[chain]];
      seen = scan_out[observed_chain(chain)];
      if (capture_at >= 0 && shifts >= capture_at && shifts < capture_at + CHAIN_LENGTH[chain]) begin
        shifted = 1'b0;
        if (shifts + 1 < capture_at + CHAIN_LENGTH[chain]) begin
          shifted = history[chain][shifts - CHAIN_LENGTH[chain] + 1];
        end
        if ($isunknown(seen)) begin
          captured_unknown[chain]++;
        end else begin
          captured_known[chain]++;
          captured_changed[chain] += seen !== loaded;
          captured_unshifted[chain] += seen !== shifted;
        end
        continue;
      end
      expected = (chain == flip_chain && shifts == flip_cycle) ? ~loaded : loaded;
      compared[chain]++;
      if (seen !== expected) begin
        mismatches[chain]++;
        if (mismatches[chain] <= 4) begin
          $error("chain %0d, shift cycle %0d: scan_out %b, expected %b", chain, shifts, seen, expected);
        end
      end
    end
  endtask

  initial begin
    logic [63:0] seen;
    int          wrong;
    string       option;

    // Faults asked for on the command line, to see the bench fail
    if ($value$plusargs("flip_expected=%s", option)) begin
      void'($sscanf(option, "%d:%d", flip_chain, flip_cycle));
    end
    if ($value$plusargs("swap_chains=%s", option)) begin
      void'($sscanf(option, "%d:%d", swap_first, swap_second));
    end
    hold_scan_en = $test$plusargs("hold_scan_en");

    // Scan mode through the TAP
    rst_n = SCAN_ENTRY_PINS.rst_n;
    axil_rst_n = SCAN_ENTRY_PINS.axil_rst_n;
    scan_en = SCAN_ENTRY_PINS.scan_en;
    repeat (SCAN_TRST_CYCLES) @(posedge tck);
    trst_n = 1'b1;
    foreach (SCAN_ENTRY[i]) begin
      u_tap.play(SCAN_ENTRY[i], seen, wrong);
      if (wrong != 0) begin
        $error("%s: %0d TDO bits differ from the expected ones", SCAN_ENTRY[i].name, wrong);
        failures++;
      end
    end
    if (dut.\u_jtag_tap.test_mode !== 1'b1) begin
      $error("test_mode is %b after the entry", dut.\u_jtag_tap.test_mode );
      failures++;
    end

    // Shift and capture, phase by phase
    foreach (SCAN_PHASES[p]) begin
      scan_en = SCAN_PHASES[p].scan_en || hold_scan_en;
      rst_n = SCAN_PHASES[p].rst_n;
      axil_rst_n = SCAN_PHASES[p].axil_rst_n;
      for (int cycle = 0; cycle < SCAN_PHASES[p].cycles; cycle++) begin
        if (SCAN_PHASES[p].clocks == SHIFT && SCAN_PHASES[p].scan_en) begin
          strobe();
          for (int chain = 0; chain < CHAINS; chain++) begin
            case (SCAN_PHASES[p].data)
              FLUSH: history[chain].push_back(logic'((cycle % 4) >= 2));
              RANDOM: history[chain].push_back(logic'($urandom_range(1)));
              default: history[chain].push_back(1'b0);
            endcase
            scan_in[chain] = history[chain][shifts];
          end
          shifts++;
        end else begin
          scan_in = '0;
        end
        clock_cycle(SCAN_PHASES[p].clocks);
      end
      if (SCAN_PHASES[p].clocks == CAPTURE) begin
        capture_at = shifts;
      end
    end

    // Summary
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %4d flops, %4d compared, %0d mismatches, %s", chain, CHAIN_LENGTH[chain],
               compared[chain], mismatches[chain],
               $sformatf("captured %3d known %2d unknown, %3d unlike the load, %3d unlike a shift",
                         captured_known[chain], captured_unknown[chain], captured_changed[chain],
                         captured_unshifted[chain]));
      failures += mismatches[chain];
      if (captured_changed[chain] == 0 || captured_unshifted[chain] == 0) begin
        $error("chain %0d: the capture left the chain as loaded or shifted it", chain);
        failures++;
      end
    end
    $display("scan shift: %0d shift cycles at %0.0f ns, capture after cycle %0d", shifts, SHIFT_PERIOD,
             capture_at - 1);
    $display("scan shift: %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
