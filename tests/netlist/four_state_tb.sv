// Control outputs of the netlist must be known in reset and after it, from an all-X start
`timescale 1ns/1ps
module four_state_tb;
  `include `DUT_PORTS

  localparam realtime CLK_PERIOD = 7.6923;
  localparam realtime TCK_PERIOD = 50.0;
  localparam realtime TCK_OFFSET = 3.1;
  localparam int      RST_CYCLES = 16;
  localparam int      AXIL_RST_CYCLES = 8;
  localparam int      TRST_CYCLES = 4;
  localparam int      SETTLE_CYCLES = 4;
  localparam int      WATCH_CYCLES = 400;

  `DUT dut (.*);

  // The TAP is held in Test-Logic-Reset, so tdo is never shifting here.
  assign tms = 1'b1;
  assign tdi = 1'b0;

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

  // Judged ports: the stream and AXI4-Lite handshakes with their responses,
  // and tdo. Data buses and scan_out are left out, because they are only
  // defined with their valid or in test mode.
  localparam int BITS = 12;
  localparam string NAMES [BITS] = '{
    "tdo", "s_axil_rresp[0]", "s_axil_rresp[1]", "s_axil_bresp[0]", "s_axil_bresp[1]",
    "s_axil_rvalid", "s_axil_arready", "s_axil_bvalid", "s_axil_wready", "s_axil_awready",
    "m_axis_tlast", "m_axis_tvalid"};

  function automatic logic [BITS-1:0] judged();
    return {m_axis_tvalid, m_axis_tlast, s_axil_awready, s_axil_wready, s_axil_bvalid,
            s_axil_arready, s_axil_rvalid, s_axil_bresp, s_axil_rresp, tdo};
  endfunction

  logic [BITS-1:0] unknown_seen = '0;
  realtime         first_unknown [BITS];
  bit              watching = 1'b0;
  int              failures = 0;

  always @(negedge clk) begin
    if (watching) begin
      logic [BITS-1:0] value;
      value = judged();
      for (int index = 0; index < BITS; index++) begin
        if ($isunknown(value[index]) && !unknown_seen[index]) begin
          unknown_seen[index] = 1'b1;
          first_unknown[index] = $realtime;
          $error("%s is %b at %0.1f ns", NAMES[index], value[index], $realtime);
          failures++;
        end
      end
    end
  end

  initial begin
    logic [BITS-1:0] final_value;

    // Resets asserted from time 0, each released after its minimum length
    // in its own clock.
    fork
      begin
        repeat (RST_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (AXIL_RST_CYCLES) @(posedge axil_clk);
        @(negedge axil_clk);
        axil_rst_n = 1'b1;
      end
      begin
        repeat (TRST_CYCLES) @(posedge tck);
        @(negedge tck);
        trst_n = 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge clk);
        watching = 1'b1;
        $display("four-state: watching from %0.1f ns, in reset", $realtime);
      end
    join

    $display("four-state: all resets released at %0.1f ns", $realtime);
    repeat (WATCH_CYCLES) @(posedge clk);
    @(negedge clk);
    final_value = judged();

    for (int index = BITS - 1; index >= 0; index--) begin
      if (unknown_seen[index]) begin
        $display("four-state: %s unknown from %0.1f ns, %s at the end", NAMES[index], first_unknown[index],
                 $isunknown(final_value[index]) ? "still unknown" : "known");
      end else begin
        $display("four-state: %s known", NAMES[index]);
      end
    end
    $display("four-state: %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
