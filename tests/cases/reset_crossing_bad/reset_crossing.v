// Bad case of the reset-crossing check, written by hand in the kit's cells. The core
// reset synchronizer is followed twice by a clk answer register, cleared by the
// synchronously asserted reset, that an axil_clk register captures. The bad answer
// reads a hold register cleared at once by the core reset, the good one a hold register
// cleared by the synchronously asserted copy.
module reset_crossing(clk, axil_clk, rst_n, test_mode, request, bad_capture, good_capture);
  input clk;
  input axil_clk;
  input rst_n;
  input test_mode;
  input request;
  output bad_capture;
  output good_capture;
  wire tie_high;
  wire \u_core_reset.async_stages[0] ;
  wire \u_core_reset.async_stages[1] ;
  wire \u_core_reset.sync_stages[0] ;
  wire \u_core_reset.sync_stages[1] ;
  wire core_rst_n;
  wire core_rst_sync_n;
  wire \u_bad.hold ;
  wire \u_bad.next_answer ;
  wire \u_bad.answer ;
  wire \u_good.hold ;
  wire \u_good.next_answer ;
  wire \u_good.answer ;

  sg13g2_tiehi tie (
    .L_HI(tie_high)
  );

  // core reset synchronizer and its test bypasses
  sg13g2_dfrbpq_1 \u_core_reset.async_stages[0]$_DFF_PN0_  (
    .Q(\u_core_reset.async_stages[0] ),
    .CLK(clk),
    .D(tie_high),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_core_reset.async_stages[1]$_DFF_PN0_  (
    .Q(\u_core_reset.async_stages[1] ),
    .CLK(clk),
    .D(\u_core_reset.async_stages[0] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_core_reset.sync_stages[0]$_DFF_P_  (
    .Q(\u_core_reset.sync_stages[0] ),
    .CLK(clk),
    .D(rst_n),
    .RESET_B(tie_high)
  );
  sg13g2_dfrbpq_1 \u_core_reset.sync_stages[1]$_DFF_P_  (
    .Q(\u_core_reset.sync_stages[1] ),
    .CLK(clk),
    .D(\u_core_reset.sync_stages[0] ),
    .RESET_B(tie_high)
  );
  sg13g2_mux2_1 \u_core_reset.u_async_bypass.u_mux  (
    .X(core_rst_n),
    .A0(\u_core_reset.async_stages[1] ),
    .A1(rst_n),
    .S(test_mode)
  );
  sg13g2_mux2_1 \u_core_reset.u_sync_bypass.u_mux  (
    .X(core_rst_sync_n),
    .A0(\u_core_reset.sync_stages[1] ),
    .A1(rst_n),
    .S(test_mode)
  );

  // bad answer
  sg13g2_dfrbpq_1 \u_bad.hold$_DFF_PN0_  (
    .Q(\u_bad.hold ),
    .CLK(clk),
    .D(request),
    .RESET_B(core_rst_n)
  );
  sg13g2_and2_1 \u_bad.steer  (
    .X(\u_bad.next_answer ),
    .A(\u_bad.hold ),
    .B(request)
  );
  sg13g2_dfrbpq_1 \u_bad.answer$_DFF_PN0_  (
    .Q(\u_bad.answer ),
    .CLK(clk),
    .D(\u_bad.next_answer ),
    .RESET_B(core_rst_sync_n)
  );
  sg13g2_dfrbpq_1 \u_bad.capture$_DFF_P_  (
    .Q(bad_capture),
    .CLK(axil_clk),
    .D(\u_bad.answer ),
    .RESET_B(tie_high)
  );

  // good answer
  sg13g2_dfrbpq_1 \u_good.hold$_DFF_PN0_  (
    .Q(\u_good.hold ),
    .CLK(clk),
    .D(request),
    .RESET_B(core_rst_sync_n)
  );
  sg13g2_and2_1 \u_good.steer  (
    .X(\u_good.next_answer ),
    .A(\u_good.hold ),
    .B(request)
  );
  sg13g2_dfrbpq_1 \u_good.answer$_DFF_PN0_  (
    .Q(\u_good.answer ),
    .CLK(clk),
    .D(\u_good.next_answer ),
    .RESET_B(core_rst_sync_n)
  );
  sg13g2_dfrbpq_1 \u_good.capture$_DFF_P_  (
    .Q(good_capture),
    .CLK(axil_clk),
    .D(\u_good.answer ),
    .RESET_B(tie_high)
  );
endmodule
