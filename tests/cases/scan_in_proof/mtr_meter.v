// Small meter partition with two chains
module mtr_meter (clk,
    d,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input d;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire q0;
 wire n1;
 wire gclk;
 wire se_local;
 wire \chain.head ;
 wire [1:0] \u_bank0.rdata ;

 assign \chain.head  = scan_in[0];
 BUFx3_ASAP7_75t_L se_buf (.A(scan_en),
    .Y(se_local));
 SDFHx1_ASAP7_75t_L \u_cnt.q_reg[0]  (.CLK(clk),
    .QN(q0),
    .D(d),
    .SE(se_local),
    .SI(\chain.head ));
 SDFHx1_ASAP7_75t_L \u_cnt.q_reg[1]  (.CLK(clk),
    .QN(scan_out[0]),
    .D(q0),
    .SE(se_local),
    .SI(q0));
 BUFx2_ASAP7_75t_L in_buf (.A(scan_in[1]),
    .Y(n1));
 SDFLx1_ASAP7_75t_R \u_win.flag_reg  (.CLK(clk),
    .QN(scan_out[1]),
    .D(d),
    .SE(se_local),
    .SI(n1));
 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.ENA(d),
    .GCLK(gclk),
    .SE(se_local),
    .CLK(clk));
 fakeram_256x64 \u_bank0.u_macro  (.clk(gclk),
    .ce_in(d),
    .addr_in({q0,
    d}),
    .rd_out(\u_bank0.rdata ));
endmodule
