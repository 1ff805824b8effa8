// ============================================================================
// handoff_bad.v : netlist of the hand-off check's bad case
// ============================================================================

module handoff_bad (clk, rst_n, d, q, q_valid);
 input clk;
 input rst_n;
 input [1:0] d;
 output [1:0] q;
 output q_valid;

 wire one;

 sg13g2_dfrbp_1 q_reg_0 (.CLK(clk), .D(d[0]), .RESET_B(rst_n), .Q(q[0]));
 sg13g2_dfrbp_1 q_reg_1 (.CLK(clk), .D(d[1]), .RESET_B(rst_n), .Q(q[1]));
 sg13g2_dfrbp_1 valid_reg (.CLK(clk), .D(one), .RESET_B(rst_n), .Q(q_valid));
 sg13g2_tiehi valid_tie (.L_HI(one));
endmodule
