// Shift register whose three hold cells take far more than 2% of its cell area
module dpp_partition (clk, rst_n, d, q);
 input clk;
 input rst_n;
 input d;
 output q;

 wire stage0;
 wire stage1;
 wire stage2;
 wire delayed0;
 wire delayed1;
 wire delayed2;

 sg13g2_dfrbpq_1 first (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(stage0));
 sg13g2_dlygate4sd3_1 hold1 (.A(stage0), .X(delayed0));
 sg13g2_dfrbpq_1 second (.CLK(clk), .D(delayed0), .RESET_B(rst_n), .Q(stage1));
 sg13g2_dlygate4sd3_1 hold2 (.A(stage1), .X(delayed1));
 sg13g2_dfrbpq_1 third (.CLK(clk), .D(delayed1), .RESET_B(rst_n), .Q(stage2));
 sg13g2_dlygate4sd3_1 hold3 (.A(stage2), .X(delayed2));
 sg13g2_dfrbpq_1 last (.CLK(clk), .D(delayed2), .RESET_B(rst_n), .Q(q));
endmodule
