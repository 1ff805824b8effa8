// ============================================================================
// gate_enable_missed.v : gated unit whose gate misses flag_q's clear
// ============================================================================

module gate_enable (clk, rst_n, test_enable, load, clear, d, data_q, flag_q);
  input clk;
  input rst_n;
  input test_enable;
  input load;
  input clear;
  input d;
  output data_q;
  output flag_q;

  wire load_clk;
  wire flag_next;

  // The gate opens on load alone, so a clear without a load never
  // reaches flag_q. data_q is gated correctly.
  sg13g2_slgcp_1 u_gate_load (.CLK(clk), .GATE(load), .SCE(test_enable), .GCLK(load_clk));
  sg13g2_nor2b_1 u_flag_clear (.A(clear), .B_N(d), .Y(flag_next));

  sg13g2_dfrbp_1 \data_q$_DFF_PN0_  (.CLK(load_clk), .RESET_B(rst_n), .D(d), .Q(data_q), .Q_N());
  sg13g2_dfrbp_1 \flag_q$_DFF_PN0_  (.CLK(load_clk), .RESET_B(rst_n), .D(flag_next), .Q(flag_q), .Q_N());
endmodule
