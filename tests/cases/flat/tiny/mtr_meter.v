// Tiny meter partition for the SPEF merge cases
module mtr_meter (clk, d_in, q_out, spare_in);
  input clk;
  input d_in;
  output q_out;
  input spare_in;
  wire n1;
  wire n2;
  wire spare_y;
  BUFx2_ASAP7_75t_L in_buf (.A(d_in), .Y(n1));
  DFFHQNx1_ASAP7_75t_L reg_q (.CLK(clk), .D(n1), .QN(n2));
  BUFx2_ASAP7_75t_L out_buf (.A(n2), .Y(q_out));
  BUFx2_ASAP7_75t_L spare_buf (.A(spare_in), .Y(spare_y));
endmodule
