// Tiny top for the SPEF merge cases
module mtr_top (clk, axi_clk, din, dout);
  input clk;
  input axi_clk;
  input din;
  output dout;
  wire clk_tree;
  wire top_q;
  wire lk_out;
  wire m0_out;
  wire m1_out;
  wire m2_out;
  wire m3_out;
  wire cap_q;
  wire axi_q;
  BUFx2_ASAP7_75t_L clk_buf (.A(clk), .Y(clk_tree));
  DFFHQNx1_ASAP7_75t_L top_reg (.CLK(clk_tree), .D(din), .QN(top_q));
  mtr_lookup u_lookup (.clk(clk_tree), .d_in(top_q), .q_out(lk_out));
  mtr_meter u_meter0 (.clk(clk_tree), .d_in(lk_out), .q_out(m0_out), .spare_in());
  mtr_meter u_meter1 (.clk(clk_tree), .d_in(m0_out), .q_out(m1_out), .spare_in());
  mtr_meter u_meter2 (.clk(clk_tree), .d_in(m1_out), .q_out(m2_out), .spare_in());
  mtr_meter u_meter3 (.clk(clk_tree), .d_in(m2_out), .q_out(m3_out), .spare_in());
  DFFHQNx1_ASAP7_75t_L top_cap (.CLK(clk_tree), .D(m3_out), .QN(cap_q));
  BUFx2_ASAP7_75t_L out_buf (.A(cap_q), .Y(dout));
  DFFHQNx1_ASAP7_75t_L axi_reg (.CLK(axi_clk), .D(axi_q), .QN(axi_q));
endmodule
