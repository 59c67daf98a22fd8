// Lookup partition

module mtr_lookup
  import mtr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,

  input  logic lk_in_valid,
  input  logic [3:0] lk_in_kind,
  input  logic [4:0] lk_in_ticket,
  input  logic [23:0] lk_in_tick,
  input  logic [103:0] lk_in_tuple,
  input  logic [9:0] lk_in_tenant,
  input  logic [13:0] lk_in_length,
  input  logic [15:0] lk_in_tag,
  input  logic [11:0] lk_in_index,
  input  logic [127:0] lk_in_opdata,

  output logic lk_out_valid,
  output logic [3:0] lk_out_kind,
  output logic [4:0] lk_out_ticket,
  output logic [23:0] lk_out_tick,
  output logic [13:0] lk_out_length,
  output logic [15:0] lk_out_tag,
  output logic [11:0] lk_out_meter,
  output logic [5:0] lk_out_profile_index,
  output logic [83:0] lk_out_profile,
  output logic lk_out_rule_hit,
  output logic [127:0] lk_out_rdata
);

  typedef struct packed {
    logic [3:0] kind;
    logic [4:0] ticket;
    logic [23:0] tick;
    logic [13:0] length;
    logic [15:0] tag;
  } slot_t;

  // Scan chains are stitched in the flow
  assign scan_out = 2'b00;

  // Reset register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Slot valid and fields per stage
  logic [8:0] valid;
  slot_t [8:0] slot;

  always_ff @(posedge clk) begin
    slot[0].kind <= lk_in_kind;
    slot[0].ticket <= lk_in_ticket;
    slot[0].tick <= lk_in_tick;
    slot[0].length <= lk_in_length;
    slot[0].tag <= lk_in_tag;
    for (int k = 1; k < 9; k++) begin
      slot[k] <= slot[k-1];
    end
  end

  // L0 input registers and tenant access

  logic [103:0] l0_tuple;
  logic [9:0] l0_tenant;

  always_ff @(posedge clk) begin
    l0_tuple <= lk_in_tuple;
    l0_tenant <= lk_in_tenant;
  end

  // Copy the tenant operation's index and data for L0, ahead of the held copy
  logic [9:0] l0_index;
  logic [31:0] l0_opdata;

  always_ff @(posedge clk) begin
    l0_index <= lk_in_index[9:0];
    l0_opdata <= lk_in_opdata[31:0];
  end

  // Hold the operation index and data
  // They load one cycle after the operation enters, so that the gate enable comes from a
  // register and not from a port. The top holds both inputs for the whole operation.
  logic op_capture;
  logic op_clk;
  logic [11:0] op_index;
  logic [127:0] op_data;

  assign op_capture = valid[0] && slot[0].kind != KIND_DESC;

  mtr_clock_gate u_op_gate (
    .clk(clk),
    .enable(op_capture),
    .scan_en(scan_en),
    .gclk(op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_index <= lk_in_index;
    op_data <= lk_in_opdata;
  end

  // Decode the tenant access
  logic tenant_op;
  logic tenant_access;
  logic tenant_we;
  logic [9:0] tenant_address;
  logic [3:0] tenant_ce;

  assign tenant_op = slot[0].kind == KIND_TENANT_WR || slot[0].kind == KIND_TENANT_RD;
  assign tenant_access = valid[0] && (slot[0].kind == KIND_DESC || tenant_op);
  assign tenant_we = slot[0].kind == KIND_TENANT_WR;
  assign tenant_address = tenant_op ? l0_index : l0_tenant;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      tenant_ce[m] = tenant_access && tenant_address[9:8] == 2'(m);
    end
  end

  // Tenant table
  logic [31:0] tenant_rdata [4];

  mtr_sram_256x32 u_tenant0 (
    .clk(clk),
    .ce(tenant_ce[0]),
    .we(tenant_we),
    .addr(tenant_address[7:0]),
    .wdata(l0_opdata),
    .rdata(tenant_rdata[0])
  );

  mtr_sram_256x32 u_tenant1 (
    .clk(clk),
    .ce(tenant_ce[1]),
    .we(tenant_we),
    .addr(tenant_address[7:0]),
    .wdata(l0_opdata),
    .rdata(tenant_rdata[1])
  );

  mtr_sram_256x32 u_tenant2 (
    .clk(clk),
    .ce(tenant_ce[2]),
    .we(tenant_we),
    .addr(tenant_address[7:0]),
    .wdata(l0_opdata),
    .rdata(tenant_rdata[2])
  );

  mtr_sram_256x32 u_tenant3 (
    .clk(clk),
    .ce(tenant_ce[3]),
    .we(tenant_we),
    .addr(tenant_address[7:0]),
    .wdata(l0_opdata),
    .rdata(tenant_rdata[3])
  );

  // L1 tenant entry and masked tuple

  logic [103:0] l1_tuple;
  logic [9:0] l1_tenant;
  logic [1:0] l1_tenant_macro;

  always_ff @(posedge clk) begin
    l1_tuple <= l0_tuple;
    l1_tenant <= l0_tenant;
    l1_tenant_macro <= tenant_address[9:8];
  end

  logic [31:0] tenant_entry;
  logic [4:0] field_mask;
  logic [103:0] masked_tuple;

  assign tenant_entry = tenant_rdata[l1_tenant_macro];
  assign field_mask = tenant_entry[4:0];

  // Zero the wildcarded fields
  assign masked_tuple[103:72] = field_mask[0] ? 32'd0 : l1_tuple[103:72];
  assign masked_tuple[71:40] = field_mask[1] ? 32'd0 : l1_tuple[71:40];
  assign masked_tuple[39:24] = field_mask[2] ? 16'd0 : l1_tuple[39:24];
  assign masked_tuple[23:8] = field_mask[3] ? 16'd0 : l1_tuple[23:8];
  assign masked_tuple[7:0] = field_mask[4] ? 8'd0 : l1_tuple[7:0];

  // L2 hashes

  logic [113:0] l2_key;
  logic [8:0] l2_region_base;
  logic [11:0] l2_default_meter;
  logic [5:0] l2_default_profile;

  always_ff @(posedge clk) begin
    l2_key <= {l1_tenant, masked_tuple};
    l2_region_base <= tenant_entry[13:5];
    l2_default_meter <= tenant_entry[25:14];
    l2_default_profile <= tenant_entry[31:26];
  end

  // Keep the nine hash bits that an index can use
  logic [8:0] hash0;
  logic [8:0] hash1;
  logic [13:0] signature;

  mtr_lookup_crc #(
    .CRC_WIDTH(16),
    .POLY(HASH0_POLY),
    .RESULT_WIDTH(9)
  ) u_hash0 (
    .key(l2_key),
    .result(hash0)
  );

  mtr_lookup_crc #(
    .CRC_WIDTH(16),
    .POLY(HASH1_POLY),
    .RESULT_WIDTH(9)
  ) u_hash1 (
    .key(l2_key),
    .result(hash1)
  );

  mtr_lookup_crc #(
    .CRC_WIDTH(14),
    .POLY(SIGNATURE_POLY)
  ) u_signature (
    .key(l2_key),
    .result(signature)
  );

  // L3 bucket indices

  logic [8:0] l3_hash0;
  logic [8:0] l3_hash1;
  logic [13:0] l3_signature;
  logic [8:0] l3_region_base;
  logic [11:0] l3_default_meter;
  logic [5:0] l3_default_profile;

  always_ff @(posedge clk) begin
    l3_hash0 <= hash0;
    l3_hash1 <= hash1;
    l3_signature <= signature;
    l3_region_base <= l2_region_base;
    l3_default_meter <= l2_default_meter;
    l3_default_profile <= l2_default_profile;
  end

  // Keep REGION_LOG2 as the mask of hash bits that it admits, decoded when written
  function automatic logic [8:0] region_decode(input logic [3:0] region_log2);
    if (region_log2 >= 4'd9) begin
      return 9'h1ff;
    end
    return 9'((10'd1 << region_log2) - 10'd1);
  endfunction

  logic [8:0] region_mask;
  logic region_write;

  assign region_write = valid[3] && slot[3].kind == KIND_CONFIG_WR;

  // Form both indices
  logic desc3;
  logic bucket_op;
  logic [8:0] bucket_index0;
  logic [8:0] bucket_index1;
  logic [13:0] signature_nonzero;
  logic half0_access;
  logic half1_access;
  logic [3:0] bucket_ce_next;

  assign desc3 = slot[3].kind == KIND_DESC;
  assign bucket_op = slot[3].kind == KIND_BUCKET_WR || slot[3].kind == KIND_BUCKET_RD;
  assign bucket_index0 = desc3 ? l3_region_base + (l3_hash0 & region_mask) : op_index[8:0];
  assign bucket_index1 = desc3 ? l3_region_base + (l3_hash1 & region_mask) : op_index[8:0];

  // Replace a zero signature by 1, since 0 marks an empty way
  assign signature_nonzero = l3_signature == 14'd0 ? 14'd1 : l3_signature;

  // Select one macro per half
  assign half0_access = desc3 || (bucket_op && !op_index[9]);
  assign half1_access = desc3 || (bucket_op && op_index[9]);
  assign bucket_ce_next[0] = valid[3] && half0_access && !bucket_index0[8];
  assign bucket_ce_next[1] = valid[3] && half0_access && bucket_index0[8];
  assign bucket_ce_next[2] = valid[3] && half1_access && !bucket_index1[8];
  assign bucket_ce_next[3] = valid[3] && half1_access && bucket_index1[8];

  // L4 bucket access

  logic [8:0] l4_bucket_index0;
  logic [8:0] l4_bucket_index1;
  logic [13:0] l4_signature;
  logic [11:0] l4_default_meter;
  logic [5:0] l4_default_profile;
  logic [3:0] l4_bucket_ce;
  logic l4_bucket_we;

  always_ff @(posedge clk) begin
    l4_bucket_index0 <= bucket_index0;
    l4_bucket_index1 <= bucket_index1;
    l4_signature <= signature_nonzero;
    l4_default_meter <= l3_default_meter;
    l4_default_profile <= l3_default_profile;
    l4_bucket_we <= slot[3].kind == KIND_BUCKET_WR;
  end

  // Bucket table
  logic [127:0] bucket_rdata [4];

  mtr_sram_256x128 u_bucket0 (
    .clk(clk),
    .ce(l4_bucket_ce[0]),
    .we(l4_bucket_we),
    .addr(l4_bucket_index0[7:0]),
    .wdata(op_data),
    .rdata(bucket_rdata[0])
  );

  mtr_sram_256x128 u_bucket1 (
    .clk(clk),
    .ce(l4_bucket_ce[1]),
    .we(l4_bucket_we),
    .addr(l4_bucket_index0[7:0]),
    .wdata(op_data),
    .rdata(bucket_rdata[1])
  );

  mtr_sram_256x128 u_bucket2 (
    .clk(clk),
    .ce(l4_bucket_ce[2]),
    .we(l4_bucket_we),
    .addr(l4_bucket_index1[7:0]),
    .wdata(op_data),
    .rdata(bucket_rdata[2])
  );

  mtr_sram_256x128 u_bucket3 (
    .clk(clk),
    .ce(l4_bucket_ce[3]),
    .we(l4_bucket_we),
    .addr(l4_bucket_index1[7:0]),
    .wdata(op_data),
    .rdata(bucket_rdata[3])
  );

  // L5 signature compare

  logic l5_macro0;
  logic l5_macro1;
  logic [13:0] l5_signature;
  logic [11:0] l5_default_meter;
  logic [5:0] l5_default_profile;

  always_ff @(posedge clk) begin
    l5_macro0 <= l4_bucket_index0[8];
    l5_macro1 <= l4_bucket_index1[8];
    l5_signature <= l4_signature;
    l5_default_meter <= l4_default_meter;
    l5_default_profile <= l4_default_profile;
  end

  logic [127:0] half0_bucket;
  logic [127:0] half1_bucket;
  logic [255:0] ways;
  logic [7:0] way_match;

  assign half0_bucket = l5_macro0 ? bucket_rdata[1] : bucket_rdata[0];
  assign half1_bucket = l5_macro1 ? bucket_rdata[3] : bucket_rdata[2];
  assign ways = {half1_bucket, half0_bucket};

  // Compare half 0 ways 0..3, then half 1
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      way_match[w] = ways[32*w +: 14] == l5_signature;
    end
  end

  // L6 first match select

  logic [7:0] l6_match;
  logic [17:0] l6_way_result [8];
  logic [11:0] l6_default_meter;
  logic [5:0] l6_default_profile;

  always_ff @(posedge clk) begin
    l6_match <= way_match;
    for (int w = 0; w < 8; w++) begin
      l6_way_result[w] <= ways[32*w+14 +: 18];
    end
    l6_default_meter <= l5_default_meter;
    l6_default_profile <= l5_default_profile;
  end

  // Pick the lowest matching way
  logic [7:0] lowest_match;
  logic [17:0] match_result;
  logic earlier_match;

  always_comb begin
    earlier_match = 1'b0;
    match_result = '0;
    for (int w = 0; w < 8; w++) begin
      lowest_match[w] = l6_match[w] && !earlier_match;
      earlier_match = earlier_match || l6_match[w];
      match_result = match_result | ({18{lowest_match[w]}} & l6_way_result[w]);
    end
  end

  // Fall back to the tenant default, and give operations their index
  logic desc6;
  logic rule_hit;
  logic [11:0] meter;
  logic [5:0] profile_index;

  assign desc6 = slot[6].kind == KIND_DESC;
  assign rule_hit = desc6 && l6_match != 8'd0;

  always_comb begin
    if (!desc6) begin
      meter = op_index;
      profile_index = op_index[5:0];
    end else if (l6_match != 8'd0) begin
      meter = match_result[11:0];
      profile_index = match_result[17:12];
    end else begin
      meter = l6_default_meter;
      profile_index = l6_default_profile;
    end
  end

  logic profile_op;
  logic profile_ce_next;

  assign profile_op = slot[6].kind == KIND_PROFILE_WR || slot[6].kind == KIND_PROFILE_RD;
  assign profile_ce_next = valid[6] && (desc6 || profile_op);

  // L7 profile access

  logic [11:0] l7_meter;
  logic [5:0] l7_profile_index;
  logic l7_rule_hit;
  logic l7_profile_ce;
  logic l7_profile_we;

  always_ff @(posedge clk) begin
    l7_meter <= meter;
    l7_profile_index <= profile_index;
    l7_rule_hit <= rule_hit;
    l7_profile_we <= slot[6].kind == KIND_PROFILE_WR;
  end

  // Pack the staged fields into the 84-bit profile
  logic [83:0] profile_wdata;

  assign profile_wdata = {op_data[115:96], op_data[83:64], op_data[53:32], op_data[21:0]};

  // Profile table
  logic [27:0] profile_rdata [3];

  mtr_sram_64x28 u_profile0 (
    .clk(clk),
    .ce(l7_profile_ce),
    .we(l7_profile_we),
    .addr(l7_profile_index),
    .wdata(profile_wdata[27:0]),
    .rdata(profile_rdata[0])
  );

  mtr_sram_64x28 u_profile1 (
    .clk(clk),
    .ce(l7_profile_ce),
    .we(l7_profile_we),
    .addr(l7_profile_index),
    .wdata(profile_wdata[55:28]),
    .rdata(profile_rdata[1])
  );

  mtr_sram_64x28 u_profile2 (
    .clk(clk),
    .ce(l7_profile_ce),
    .we(l7_profile_we),
    .addr(l7_profile_index),
    .wdata(profile_wdata[83:56]),
    .rdata(profile_rdata[2])
  );

  // L8 profile data to the outputs

  logic [11:0] l8_meter;
  logic [5:0] l8_profile_index;
  logic l8_rule_hit;

  always_ff @(posedge clk) begin
    l8_meter <= l7_meter;
    l8_profile_index <= l7_profile_index;
    l8_rule_hit <= l7_rule_hit;
  end

  logic [83:0] profile;

  assign profile = {profile_rdata[2], profile_rdata[1], profile_rdata[0]};

  // Output registers
  always_ff @(posedge clk) begin
    lk_out_kind <= slot[8].kind;
    lk_out_ticket <= slot[8].ticket;
    lk_out_tick <= slot[8].tick;
    lk_out_length <= slot[8].length;
    lk_out_tag <= slot[8].tag;
    lk_out_meter <= l8_meter;
    lk_out_profile_index <= l8_profile_index;
    lk_out_rule_hit <= l8_rule_hit;
    lk_out_profile <= slot[8].kind == KIND_DESC ? profile : op_data[83:0];
  end

  // Table read result

  // Each read loads the result in the cycle after its table access. Only one operation is in
  // the partition at a time, so the result is in place before the operation leaves.
  logic tenant_read;
  logic bucket_read;
  logic profile_read;
  logic rdata_load;
  logic rdata_clk;
  logic [127:0] rdata_next;

  assign tenant_read = valid[1] && slot[1].kind == KIND_TENANT_RD;
  assign bucket_read = valid[5] && slot[5].kind == KIND_BUCKET_RD;
  assign profile_read = valid[8] && slot[8].kind == KIND_PROFILE_RD;
  assign rdata_load = tenant_read || bucket_read || profile_read;

  always_comb begin
    if (tenant_read) begin
      rdata_next = {96'd0, tenant_entry};
    end else if (bucket_read) begin
      rdata_next = op_index[9] ? half1_bucket : half0_bucket;
    end else begin
      rdata_next = {12'd0, profile[83:64], 12'd0, profile[63:44], 10'd0, profile[43:22], 10'd0, profile[21:0]};
    end
  end

  mtr_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(rdata_load),
    .scan_en(scan_en),
    .gclk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    lk_out_rdata <= rdata_next;
  end

  // Control state

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
      region_mask <= region_decode(REGION_LOG2_RESET);
      l4_bucket_ce <= '0;
      l7_profile_ce <= 1'b0;
      lk_out_valid <= 1'b0;
    end else begin
      valid <= {valid[7:0], lk_in_valid};
      if (region_write) begin
        region_mask <= region_decode(op_data[11:8]);
      end
      l4_bucket_ce <= bucket_ce_next;
      l7_profile_ce <= profile_ce_next;
      lk_out_valid <= valid[8];
    end
  end

endmodule
