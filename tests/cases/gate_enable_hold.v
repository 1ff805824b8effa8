// ============================================================================
// gate_enable_hold.v : unit with load enables, as in release 1.1
// ============================================================================

module gate_enable (clk, rst_n, load, clear, d, data_q, flag_q);
  input clk;
  input rst_n;
  input load;
  input clear;
  input d;
  output data_q;
  output flag_q;

  wire data_next;
  wire flag_load;
  wire flag_next;

  // data_q loads d; flag_q loads d and clears on clear
  sg13g2_mux2_1 u_data_hold (.A0(data_q), .A1(d), .S(load), .X(data_next));
  sg13g2_mux2_1 u_flag_hold (.A0(flag_q), .A1(d), .S(load), .X(flag_load));
  sg13g2_nor2b_1 u_flag_clear (.A(clear), .B_N(flag_load), .Y(flag_next));

  sg13g2_dfrbp_1 \data_q$_DFFE_PN0P_  (.CLK(clk), .RESET_B(rst_n), .D(data_next), .Q(data_q), .Q_N());
  sg13g2_dfrbp_1 \flag_q$_DFFE_PN0P_  (.CLK(clk), .RESET_B(rst_n), .D(flag_next), .Q(flag_q), .Q_N());
endmodule
