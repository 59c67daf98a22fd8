// Egersund-MTR top

module mtr_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  // Descriptor in
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [159:0] desc_data,

  // Verdict out
  output logic         verdict_valid,
  output logic [39:0]  verdict_data,

  // AXI4-Lite on axi_clk
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         axi_phase,

  // Scan
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // Clocks and resets
  logic             axi_clk;
  logic             core_rst_n;
  logic             lookup_rst_n;
  logic [3:0]       meter_rst_n;
  logic             core_ready;
  logic             core_ready_visible;
  logic             axi_reset_n;

  // West strip
  logic             credit_return;
  logic             rob_free_return;
  logic             op_reserve;
  logic             op_slot;
  logic [31:0]      desc_count;
  logic [3:0]       tick_shift;
  logic [3:0]       region_log2;

  // Lookup
  logic             lk_in_valid;
  logic [3:0]       lk_in_kind;
  logic [4:0]       lk_in_ticket;
  logic [23:0]      lk_in_tick;
  logic [103:0]     lk_in_tuple;
  logic [9:0]       lk_in_tenant;
  logic [13:0]      lk_in_length;
  logic [15:0]      lk_in_tag;
  logic             lk_out_valid;
  logic [3:0]       lk_out_kind;
  logic [4:0]       lk_out_ticket;
  logic [23:0]      lk_out_tick;
  logic [13:0]      lk_out_length;
  logic [15:0]      lk_out_tag;
  logic [11:0]      lk_out_meter;
  logic [5:0]       lk_out_profile_index;
  logic [83:0]      lk_out_profile;
  logic             lk_out_rule_hit;
  logic [127:0]     lk_out_rdata;

  // Meters
  logic [3:0]       mt_req_valid;
  logic [3:0][1:0]  mt_req_kind;
  logic [3:0][4:0]  mt_req_ticket;
  logic [3:0][9:0]  mt_req_meter;
  logic [3:0][23:0] mt_req_tick;
  logic [3:0][13:0] mt_req_length;
  logic [3:0][83:0] mt_req_profile;
  logic [3:0]       mt_rsp_valid;
  logic [3:0][4:0]  mt_rsp_ticket;
  logic [3:0][1:0]  mt_rsp_color;
  logic [3:0][63:0] mt_rsp_data;
  logic [3:0][2:0]  mt_rsp_credit;

  // Reorder buffer
  logic             rob_write;
  logic [4:0]       rob_write_ticket;
  logic [15:0]      rob_write_tag;
  logic [11:0]      rob_write_meter;
  logic [5:0]       rob_write_profile_index;
  logic             rob_write_rule_hit;
  logic             rob_write_operation;
  logic             rob_write_done;
  logic [3:0]       response_valid;
  logic [3:0][4:0]  response_ticket;
  logic [3:0][1:0]  response_color;
  logic             op_complete;

  // Operations
  logic             op_request;
  logic [3:0]       request_kind;
  logic [11:0]      request_index;
  logic [127:0]     request_data;
  logic             op_busy;
  logic             op_ack;
  logic             op_lost;
  logic             op_pending;
  logic [3:0]       op_kind;
  logic [11:0]      op_index;
  logic [127:0]     op_data;
  logic [4:0]       op_ticket;
  logic             meter_read_active;
  logic             table_capture;
  logic             meter_capture;
  logic [63:0]      meter_rdata;
  logic [127:0]     op_result;
  logic [31:0]      op_slot_count;
  logic [23:0]      op_tick;
  logic [7:0]       core_config;

  // Spare descriptor bits, address bits [1:0] and the top's own scan inputs
  logic             unused_inputs;

  assign unused_inputs = ^{desc_data[159:144], s_axi_awaddr[1:0], s_axi_araddr[1:0], scan_in[11:10]};

  // Generate axi_clk
  mtr_clock_divider u_clock_divider (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .axi_clk(axi_clk),
    .axi_phase(axi_phase)
  );

  // Pipeline the resets
  mtr_top_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .axi_phase(axi_phase),
    .core_rst_n(core_rst_n),
    .lookup_rst_n(lookup_rst_n),
    .meter_rst_n(meter_rst_n),
    .core_ready(core_ready),
    .core_ready_visible(core_ready_visible),
    .axi_reset_n(axi_reset_n)
  );

  // Capture descriptors and issue slots
  mtr_top_west u_west (
    .clk(clk),
    .rst_n(rst_n),
    .core_rst_n(core_rst_n),
    .core_ready(core_ready),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data[143:0]),
    .credit_return(credit_return),
    .rob_free_return(rob_free_return),
    .op_pending(op_pending),
    .op_kind(op_kind),
    .op_config({op_data[11:8], op_data[3:0]}),
    .op_reserve(op_reserve),
    .op_slot(op_slot),
    .desc_count(desc_count),
    .tick_shift(tick_shift),
    .region_log2(region_log2),
    .lk_in_valid(lk_in_valid),
    .lk_in_kind(lk_in_kind),
    .lk_in_ticket(lk_in_ticket),
    .lk_in_tick(lk_in_tick),
    .lk_in_tuple(lk_in_tuple),
    .lk_in_tenant(lk_in_tenant),
    .lk_in_length(lk_in_length),
    .lk_in_tag(lk_in_tag)
  );

  // Lookup partition
  mtr_lookup u_lookup (
    .clk(clk),
    .rst_n(lookup_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .lk_in_valid(lk_in_valid),
    .lk_in_kind(lk_in_kind),
    .lk_in_ticket(lk_in_ticket),
    .lk_in_tick(lk_in_tick),
    .lk_in_tuple(lk_in_tuple),
    .lk_in_tenant(lk_in_tenant),
    .lk_in_length(lk_in_length),
    .lk_in_tag(lk_in_tag),
    .lk_in_index(op_index),
    .lk_in_opdata(op_data),
    .lk_out_valid(lk_out_valid),
    .lk_out_kind(lk_out_kind),
    .lk_out_ticket(lk_out_ticket),
    .lk_out_tick(lk_out_tick),
    .lk_out_length(lk_out_length),
    .lk_out_tag(lk_out_tag),
    .lk_out_meter(lk_out_meter),
    .lk_out_profile_index(lk_out_profile_index),
    .lk_out_profile(lk_out_profile),
    .lk_out_rule_hit(lk_out_rule_hit),
    .lk_out_rdata(lk_out_rdata)
  );

  // Dispatch and spine stations
  mtr_top_dispatch u_dispatch (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .core_ready(core_ready),
    .scan_en(scan_en),
    .lk_out_valid(lk_out_valid),
    .lk_out_kind(lk_out_kind),
    .lk_out_ticket(lk_out_ticket),
    .lk_out_tick(lk_out_tick),
    .lk_out_length(lk_out_length),
    .lk_out_tag(lk_out_tag),
    .lk_out_meter(lk_out_meter),
    .lk_out_profile_index(lk_out_profile_index),
    .lk_out_profile(lk_out_profile),
    .lk_out_rule_hit(lk_out_rule_hit),
    .tick(lk_in_tick),
    .credit_return(credit_return),
    .mt_req_valid(mt_req_valid),
    .mt_req_kind(mt_req_kind),
    .mt_req_ticket(mt_req_ticket),
    .mt_req_meter(mt_req_meter),
    .mt_req_tick(mt_req_tick),
    .mt_req_length(mt_req_length),
    .mt_req_profile(mt_req_profile),
    .mt_rsp_valid(mt_rsp_valid),
    .mt_rsp_ticket(mt_rsp_ticket),
    .mt_rsp_color(mt_rsp_color),
    .mt_rsp_data(mt_rsp_data),
    .mt_rsp_credit(mt_rsp_credit),
    .rob_write(rob_write),
    .rob_write_ticket(rob_write_ticket),
    .rob_write_tag(rob_write_tag),
    .rob_write_meter(rob_write_meter),
    .rob_write_profile_index(rob_write_profile_index),
    .rob_write_rule_hit(rob_write_rule_hit),
    .rob_write_operation(rob_write_operation),
    .rob_write_done(rob_write_done),
    .response_valid(response_valid),
    .response_ticket(response_ticket),
    .response_color(response_color),
    .op_ticket(op_ticket),
    .meter_read_active(meter_read_active),
    .table_capture(table_capture),
    .meter_capture(meter_capture),
    .meter_rdata(meter_rdata)
  );

  // Meter partitions
  mtr_meter u_meter0 (
    .clk(clk),
    .rst_n(meter_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .mt_req_valid(mt_req_valid[0]),
    .mt_req_kind(mt_req_kind[0]),
    .mt_req_ticket(mt_req_ticket[0]),
    .mt_req_meter(mt_req_meter[0]),
    .mt_req_tick(mt_req_tick[0]),
    .mt_req_length(mt_req_length[0]),
    .mt_req_profile(mt_req_profile[0]),
    .mt_rsp_valid(mt_rsp_valid[0]),
    .mt_rsp_ticket(mt_rsp_ticket[0]),
    .mt_rsp_color(mt_rsp_color[0]),
    .mt_rsp_data(mt_rsp_data[0]),
    .mt_rsp_credit(mt_rsp_credit[0])
  );

  mtr_meter u_meter1 (
    .clk(clk),
    .rst_n(meter_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .mt_req_valid(mt_req_valid[1]),
    .mt_req_kind(mt_req_kind[1]),
    .mt_req_ticket(mt_req_ticket[1]),
    .mt_req_meter(mt_req_meter[1]),
    .mt_req_tick(mt_req_tick[1]),
    .mt_req_length(mt_req_length[1]),
    .mt_req_profile(mt_req_profile[1]),
    .mt_rsp_valid(mt_rsp_valid[1]),
    .mt_rsp_ticket(mt_rsp_ticket[1]),
    .mt_rsp_color(mt_rsp_color[1]),
    .mt_rsp_data(mt_rsp_data[1]),
    .mt_rsp_credit(mt_rsp_credit[1])
  );

  mtr_meter u_meter2 (
    .clk(clk),
    .rst_n(meter_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .mt_req_valid(mt_req_valid[2]),
    .mt_req_kind(mt_req_kind[2]),
    .mt_req_ticket(mt_req_ticket[2]),
    .mt_req_meter(mt_req_meter[2]),
    .mt_req_tick(mt_req_tick[2]),
    .mt_req_length(mt_req_length[2]),
    .mt_req_profile(mt_req_profile[2]),
    .mt_rsp_valid(mt_rsp_valid[2]),
    .mt_rsp_ticket(mt_rsp_ticket[2]),
    .mt_rsp_color(mt_rsp_color[2]),
    .mt_rsp_data(mt_rsp_data[2]),
    .mt_rsp_credit(mt_rsp_credit[2])
  );

  mtr_meter u_meter3 (
    .clk(clk),
    .rst_n(meter_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8]),
    .mt_req_valid(mt_req_valid[3]),
    .mt_req_kind(mt_req_kind[3]),
    .mt_req_ticket(mt_req_ticket[3]),
    .mt_req_meter(mt_req_meter[3]),
    .mt_req_tick(mt_req_tick[3]),
    .mt_req_length(mt_req_length[3]),
    .mt_req_profile(mt_req_profile[3]),
    .mt_rsp_valid(mt_rsp_valid[3]),
    .mt_rsp_ticket(mt_rsp_ticket[3]),
    .mt_rsp_color(mt_rsp_color[3]),
    .mt_rsp_data(mt_rsp_data[3]),
    .mt_rsp_credit(mt_rsp_credit[3])
  );

  // Reorder buffer and verdicts
  mtr_top_rob u_rob (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .rob_write(rob_write),
    .rob_write_ticket(rob_write_ticket),
    .rob_write_tag(rob_write_tag),
    .rob_write_meter(rob_write_meter),
    .rob_write_profile_index(rob_write_profile_index),
    .rob_write_rule_hit(rob_write_rule_hit),
    .rob_write_operation(rob_write_operation),
    .rob_write_done(rob_write_done),
    .response_valid(response_valid),
    .response_ticket(response_ticket),
    .response_color(response_color),
    .verdict_valid(verdict_valid),
    .verdict_data(verdict_data),
    .rob_free_return(rob_free_return),
    .op_complete(op_complete)
  );

  // Operation handshake, core side
  mtr_top_op u_op (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .axi_phase(axi_phase),
    .op_request(op_request),
    .request_kind(request_kind),
    .request_index(request_index),
    .request_data(request_data),
    .op_busy(op_busy),
    .op_ack(op_ack),
    .op_lost(op_lost),
    .op_pending(op_pending),
    .op_reserve(op_reserve),
    .op_slot(op_slot),
    .slot_ticket(lk_in_ticket),
    .slot_tick(lk_in_tick),
    .desc_count(desc_count),
    .tick_shift(tick_shift),
    .region_log2(region_log2),
    .op_kind(op_kind),
    .op_index(op_index),
    .op_data(op_data),
    .op_complete(op_complete),
    .table_capture(table_capture),
    .table_rdata(lk_out_rdata),
    .meter_capture(meter_capture),
    .meter_rdata(meter_rdata),
    .op_ticket(op_ticket),
    .meter_read_active(meter_read_active),
    .op_result(op_result),
    .op_slot_count(op_slot_count),
    .op_tick(op_tick),
    .core_config(core_config)
  );

  // AXI4-Lite slave
  mtr_top_axi u_axi (
    .axi_clk(axi_clk),
    .axi_reset_n(axi_reset_n),
    .core_ready(core_ready_visible),
    .scan_en(scan_en),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr[15:2]),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr[15:2]),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .op_request(op_request),
    .request_kind(request_kind),
    .request_index(request_index),
    .request_data(request_data),
    .op_busy(op_busy),
    .op_ack(op_ack),
    .op_lost(op_lost),
    .op_result(op_result),
    .op_slot_count(op_slot_count),
    .op_tick(op_tick),
    .core_config(core_config)
  );

  // The top's own chains are stitched in the flow
  assign scan_out[11:10] = 2'b00;

endmodule
