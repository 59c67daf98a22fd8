// Tiny lookup partition for the SPEF merge cases
module mtr_lookup (clk, d_in, q_out);
  input clk;
  input d_in;
  output q_out;
  wire n1;
  wire n2;
  BUFx2_ASAP7_75t_L in_buf (.A(d_in), .Y(n1));
  DFFHQNx1_ASAP7_75t_L reg_q (.CLK(clk), .D(n1), .QN(n2));
  BUFx2_ASAP7_75t_L out_buf (.A(n2), .Y(q_out));
endmodule
