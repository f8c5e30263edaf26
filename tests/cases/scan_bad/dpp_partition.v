// Partition with four chains of three scan flops
module dpp_partition (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire low;
 wire high;
 wire chain0_q0;
 wire chain0_q1;
 wire chain0_q2;
 wire chain1_q0;
 wire chain1_q1;
 wire chain1_q2;
 wire chain2_q0;
 wire chain2_q1;
 wire chain2_q2;
 wire chain3_q0;
 wire chain3_q1;
 wire chain3_q2;

 sg13g2_tielo tie_low (.L_LO(low));
 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_sdfrbpq_1 chain0_flop0 (.CLK(clk), .D(low), .RESET_B(high), .SCD(scan_in[0]), .SCE(scan_en), .Q(chain0_q0));
 sg13g2_sdfrbpq_1 chain0_flop1 (.CLK(clk), .D(low), .RESET_B(high), .SCD(chain0_q0), .SCE(scan_en), .Q(chain0_q1));
 sg13g2_sdfrbpq_1 chain0_flop2 (.CLK(clk), .D(low), .RESET_B(high), .SCD(chain0_q1), .SCE(scan_en), .Q(chain0_q2));
 assign scan_out[0] = chain0_q2;
 sg13g2_sdfrbpq_1 chain1_flop0 (.CLK(clk), .D(low), .RESET_B(high), .SCD(scan_in[1]), .SCE(scan_en), .Q(chain1_q0));
 sg13g2_sdfrbpq_1 chain1_flop1 (.CLK(clk), .D(low), .RESET_B(high), .SCD(chain1_q0), .SCE(scan_en), .Q(chain1_q1));
 sg13g2_sdfrbpq_1 chain1_flop2 (.CLK(clk), .D(low), .RESET_B(high), .SCD(chain1_q1), .SCE(scan_en), .Q(chain1_q2));
 assign scan_out[1] = chain1_q2;
 sg13g2_sdfrbpq_1 chain2_flop0 (.CLK(clk), .D(low), .RESET_B(high), .SCD(scan_in[2]), .SCE(scan_en), .Q(chain2_q0));
 sg13g2_sdfrbpq_1 chain2_flop1 (.CLK(clk), .D(low), .RESET_B(high), .SCD(chain2_q0), .SCE(scan_en), .Q(chain2_q1));
 sg13g2_sdfrbpq_1 chain2_flop2 (.CLK(clk), .D(low), .RESET_B(high), .SCD(chain2_q1), .SCE(scan_en), .Q(chain2_q2));
 assign scan_out[2] = chain2_q2;
 sg13g2_sdfrbpq_1 chain3_flop0 (.CLK(clk), .D(low), .RESET_B(high), .SCD(scan_in[3]), .SCE(scan_en), .Q(chain3_q0));
 sg13g2_sdfrbpq_1 chain3_flop1 (.CLK(clk), .D(low), .RESET_B(high), .SCD(chain3_q0), .SCE(scan_en), .Q(chain3_q1));
 sg13g2_sdfrbpq_1 chain3_flop2 (.CLK(clk), .D(low), .RESET_B(high), .SCD(chain3_q1), .SCE(scan_en), .Q(chain3_q2));
 assign scan_out[3] = chain3_q2;
endmodule
