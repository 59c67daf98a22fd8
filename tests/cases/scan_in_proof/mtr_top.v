// Small top with one meter partition and one top chain
module mtr_top (clk,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input data_in;
 output data_out;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire se_top;
 wire se_meter;
 wire \u_axi.word_q ;

 BUFx2_ASAP7_75t_SL input1 (.A(scan_in[0]),
    .Y(net1));
 HB1xp67_ASAP7_75t_R hold2 (.A(scan_in[1]),
    .Y(net2));
 INVx1_ASAP7_75t_R scan_inv3 (.A(scan_in[2]),
    .Y(net3));
 CKINVDCx5p33_ASAP7_75t_L scan_inv4 (.A(net3),
    .Y(net4));
 BUFx16f_ASAP7_75t_R load_slew5 (.A(scan_en),
    .Y(se_meter));
 INVx2_ASAP7_75t_R se_inv6 (.A(se_meter),
    .Y(net5));
 INVx2_ASAP7_75t_R se_inv7 (.A(net5),
    .Y(se_top));
 SDFHx1_ASAP7_75t_L \u_axi.word_reg  (.CLK(clk),
    .QN(\u_axi.word_q ),
    .D(data_in),
    .SE(se_top),
    .SI(net4));
 BUFx2_ASAP7_75t_L output8 (.A(\u_axi.word_q ),
    .Y(scan_out[2]));
 mtr_meter u_meter0 (.clk(clk),
    .d(data_in),
    .scan_en(se_meter),
    .scan_in({net2,
    net1}),
    .scan_out({scan_out[1],
    scan_out[0]}));
 assign data_out = scan_out[2];
endmodule
