// Meter lookup top-level testbench

module mtr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONFIG = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_OP_SLOT = 16'h000C;
  localparam logic [15:0] REG_STAGE0 = 16'h0010;
  localparam logic [15:0] REG_COMMAND = 16'h0020;
  localparam logic [15:0] REG_OP_TICK = 16'h0028;
  localparam logic [15:0] REG_RESULT0 = 16'h0030;
  localparam logic [31:0] ID_VALUE = 32'h4D545231;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Operation opcodes
  localparam int OP_TENANT_WR = 1;
  localparam int OP_TENANT_RD = 2;
  localparam int OP_BUCKET_WR = 3;
  localparam int OP_BUCKET_RD = 4;
  localparam int OP_PROFILE_WR = 5;
  localparam int OP_PROFILE_RD = 6;
  localparam int OP_METER_WR = 7;
  localparam int OP_METER_RD = 8;
  localparam int OP_CONFIG_WR = 9;

  // Limits
  localparam int RESET_SETTLE = 3;
  localparam longint AXI_TIMEOUT = 5000;
  localparam longint VERDICT_TIMEOUT = 3000;
  localparam real THROUGHPUT_LIMIT = 0.9;
  localparam int LATENCY_LIMIT = 30;

  // Ports of the design
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [159:0] desc_data = '0;
  logic verdict_valid;
  logic [39:0] verdict_data;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic axi_phase;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  mtr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .verdict_valid(verdict_valid),
    .verdict_data(verdict_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .axi_phase(axi_phase),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  mtr_tb_scoreboard u_scoreboard ();

  // Clock from the period plusarg
  real period_ns = 0.941;
  realtime half_low = 0.470;
  realtime half_high = 0.471;
  realtime reset_offset = 0.1;
  realtime drive_offset = 0.2;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    half_low = $floor(period_ns * 500.0) / 1000.0;
    half_high = period_ns - half_low;
    reset_offset = period_ns * 0.15;
    drive_offset = period_ns * 0.30;
    forever begin
      #(half_low) clk = 1'b1;
      #(half_high) clk = 1'b0;
    end
  end

  // Random numbers, independent of the simulator's generator
  logic [63:0] rng_state = 64'h9E3779B97F4A7C15;

  // Run bookkeeping
  string test_name = "workload";
  longint edge_count = 0;
  longint cycle_index = -1;
  int core_reset_edges = 0;
  int axi_release_edges = 0;
  bit resets_high = 1'b0;
  longint first_reset_edge = -1;
  bit powered = 1'b0;
  longint watchdog_edges = 100000;
  longint quiet_edges = 0;
  longint accepted_total = 0;
  longint accepted_since_reset = 0;
  longint verdicts_seen = 0;
  longint stall_edges = 0;
  longint accept_edges [$];
  longint last_latency = -1;
  longint last_accept_cycle = -1;
  longint max_outstanding = 0;

  // Acceptance cycles and latencies, kept while a credit burst runs
  bit burst_record = 1'b0;
  longint burst_accept [$];
  longint burst_latency [$];

  // AXI reset as the master sees it
  bit axi_reset_armed = 1'b0;
  bit axi_quiet = 1'b0;
  longint axi_first_edge = -1;
  longint axi_reset_edge = -1;
  realtime axi_edge_time = -1.0;
  realtime axi_start_time = -1.0;
  event axi_released;
  bit axi_now = 1'b0;

  // Failure
  task automatic fail(input string message);
    $display("BENCH FAIL %s (edge %0d, n=%0d)", message, edge_count, cycle_index);
    $error("%s", message);
  endtask

  // Descriptor offers
  typedef struct packed {
    logic [159:0] data;
    logic [31:0] idle_before;
    logic [63:0] not_before;
    logic [63:0] after_ops;
  } offer_t;

  offer_t offer_queue [$];
  longint op_issued = 0;
  longint op_retired = 0;
  int head_age = 0;
  bit hold_desc = 1'b1;

  // Background traffic
  typedef struct packed {
    logic [9:0] tenant;
    logic [103:0] tuple;
    logic [11:0] meter;
    logic [5:0] profile;
    logic hit;
  } flow_t;

  flow_t hot_flows [$];
  flow_t cold_flows [$];
  bit traffic_on = 1'b0;
  int traffic_hot_percent = 20;
  int traffic_length_min = 40;
  int traffic_length_max = 1600;
  int traffic_idle_max = 0;
  logic [15:0] next_tag = 16'd1;

  logic [31:0] image_tenant [1024];
  bit image_tenant_used [1024];
  logic [127:0] image_bucket [1024];
  bit image_bucket_used [1024];
  bit meter_used [4096];
  logic [3:0] image_log2 = 4'd1;

  // AXI master state
  bit b_expected = 1'b0;
  bit r_expected = 1'b0;
  int axi_generation = 0;
  bit axi_backpressure = 1'b0;
  bit hold_responses = 1'b0;
  longint write_handshake_edge = -1;
  longint write_handshake_cycle = -1;
  logic [15:0] write_handshake_address = '0;

  // Stimulus functions. Verilator copies a module function into every caller but compiles a class method once.
  class stimulus;

    function logic [63:0] random64();
      rng_state = rng_state ^ (rng_state << 13);
      rng_state = rng_state ^ (rng_state >> 7);
      rng_state = rng_state ^ (rng_state << 17);
      return rng_state;
    endfunction

    function int random_below(input int limit);
      if (limit <= 1) return 0;
      return int'(random64() % 64'(limit));
    endfunction

    function int random_range(input int low, input int high);
      return low + random_below(high - low + 1);
    endfunction

    function logic [103:0] random_tuple();
      logic [63:0] high;
      logic [63:0] low;
      high = random64();
      low = random64();
      return {high[39:0], low};
    endfunction

    // Build a descriptor, with fresh bits in every masked field
    function logic [159:0] make_desc(input flow_t flow, input int length);
      logic [103:0] tuple;
      logic [103:0] noise;
      logic [63:0] spare;
      logic [4:0] mask;
      tuple = flow.tuple;
      noise = random_tuple();
      mask = image_tenant[flow.tenant][4:0];
      if (mask[0]) tuple[103:72] = noise[103:72];
      if (mask[1]) tuple[71:40] = noise[71:40];
      if (mask[2]) tuple[39:24] = noise[39:24];
      if (mask[3]) tuple[23:8] = noise[23:8];
      if (mask[4]) tuple[7:0] = noise[7:0];
      next_tag = next_tag + 16'd1;
      spare = random64();
      return {spare[15:0], next_tag, 14'(length), flow.tenant, tuple};
    endfunction

    // A bucket or burst anywhere in 20 bits, a quarter of them within one packet length
    function int wide_value();
      if (random_below(4) == 0) return random_range(0, 16383);
      return random_range(0, 1048575);
    endfunction

    function int traffic_length();
      int pick;
      pick = random_below(100);
      if (pick == 0) return 0;
      if (pick == 1) return random_range(9000, 16383);
      return random_range(traffic_length_min, traffic_length_max);
    endfunction

    function void generate_traffic();
      flow_t flow;
      if (hot_flows.size() > 0 && (cold_flows.size() == 0 || random_below(100) < traffic_hot_percent)) begin
        flow = hot_flows[random_below(hot_flows.size())];
      end else begin
        flow = cold_flows[random_below(cold_flows.size())];
      end
      offer(make_desc(flow, traffic_length()), random_below(traffic_idle_max + 1), 0);
      offer_queue[offer_queue.size() - 1].after_ops = '0;
    endfunction

    // An offer waits for every operation queued before it
    function void offer(input logic [159:0] data, input int idle_before, input longint not_before);
      offer_t entry;
      entry.data = data;
      entry.idle_before = 32'(idle_before);
      entry.not_before = 64'(not_before);
      entry.after_ops = 64'(op_issued);
      if (offer_queue.size() == 0) begin
        head_age = 0;
      end
      offer_queue.push_back(entry);
    endfunction

    // Queue an operation. A tolerant one may be cut off by an AXI reset, and its caller checks the outcome.
    function longint start_operation(input int opcode, input int index, input logic [127:0] stage,
                                               input logic [3:0] strobe, input bit tolerant);
      longint id;
      id = op_issued;
      op_issued++;
      op_queue.push_back({4'(opcode), 12'(index), stage, strobe, tolerant});
      ->op_kick;
      return id;
    endfunction

    // Queued operations
    function void queue_operation(input int opcode, input int index, input logic [127:0] stage);
      void'(start_operation(opcode, index, stage, 4'hF, 1'b0));
    endfunction

    function void write_config(input logic [3:0] shift, input logic [3:0] log2, input logic [3:0] strobe);
      void'(start_operation(OP_CONFIG_WR, 0, {96'd0, 20'd0, log2, 4'd0, shift}, strobe, 1'b0));
    endfunction

    function void write_tenant(input int tenant, input logic [31:0] entry);
      queue_operation(OP_TENANT_WR, tenant, {96'd0, entry});
    endfunction

    function void write_bucket(input int number, input logic [127:0] ways);
      queue_operation(OP_BUCKET_WR, number, ways);
    endfunction

    function void write_profile(input int index, input int cir, input int pir, input int cbs, input int pbs);
      queue_operation(OP_PROFILE_WR, index, {12'd0, 20'(pbs), 12'd0, 20'(cbs), 10'd0, 22'(pir), 10'd0, 22'(cir)});
    endfunction

    function void write_meter(input int meter, input int tc, input int tp);
      queue_operation(OP_METER_WR, meter, {64'd0, 12'd0, 20'(tp), 12'd0, 20'(tc)});
    endfunction

    function void read_meter(input int meter);
      queue_operation(OP_METER_RD, meter, '0);
    endfunction

    function void read_table(input int opcode, input int index);
      queue_operation(opcode, index, '0);
    endfunction

    // Pick an unused meter, in any partition or sub-bank for -1
    function int new_meter(input int partition, input int subbank);
      int meter;
      for (int attempt = 0; attempt < 10000; attempt++) begin
        meter = random_below(4096);
        if (partition >= 0) meter = (meter & ~3) | partition;
        if (subbank >= 0) meter = (meter & ~12) | (subbank << 2);
        if (!meter_used[meter]) begin
          meter_used[meter] = 1'b1;
          return meter;
        end
      end
      return -1;
    endfunction

    // Table images that the world builder fills and then writes
    function void world_clear(input logic [3:0] log2);
      image_log2 = log2;
      hot_flows.delete();
      cold_flows.delete();
      for (int i = 0; i < 1024; i++) begin
        image_tenant_used[i] = 1'b0;
        image_bucket_used[i] = 1'b0;
        image_tenant[i] = '0;
        image_bucket[i] = '0;
      end
      for (int i = 0; i < 4096; i++) begin
        meter_used[i] = 1'b0;
      end
    endfunction

    function void world_tenant(input int tenant, input logic [4:0] mask, input int base,
                                         input int default_meter, input int default_profile);
      int number;
      image_tenant[tenant] = {6'(default_profile), 12'(default_meter), 9'(base), mask};
      image_tenant_used[tenant] = 1'b1;
      meter_used[default_meter] = 1'b1;
      for (int i = 0; i < (1 << image_log2); i++) begin
        number = (base + i) % 512;
        image_bucket_used[number] = 1'b1;
        image_bucket_used[512 + number] = 1'b1;
      end
    endfunction

    function void flow_buckets(input int tenant, input logic [103:0] tuple, output int half0,
                                         output int half1, output logic [13:0] sig);
      logic [113:0] key;
      key = u_scoreboard.model.make_key(10'(tenant), tuple, image_tenant[tenant][4:0]);
      sig = u_scoreboard.model.signature(key);
      u_scoreboard.model.bucket_numbers(key, image_tenant[tenant][13:5], image_log2, half0, half1);
    endfunction

    function bit bucket_has(input int number, input logic [13:0] sig);
      for (int k = 0; k < 4; k++) begin
        if (image_bucket[number][32*k +: 14] == sig) return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit place_way(input int number, input logic [31:0] way);
      for (int k = 0; k < 4; k++) begin
        if (image_bucket[number][32*k +: 14] == 14'd0) begin
          image_bucket[number][32*k +: 32] = way;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Place a rule for a fresh tuple of the tenant
    function bit world_rule(input int tenant, input int meter, input int profile, output flow_t flow);
      logic [103:0] tuple;
      int buckets [2];
      logic [13:0] sig;
      for (int attempt = 0; attempt < 64; attempt++) begin
        tuple = random_tuple();
        flow_buckets(tenant, tuple, buckets[0], buckets[1], sig);
        if (bucket_has(buckets[0], sig) || bucket_has(buckets[1], sig)) continue;
        for (int half = 0; half < 2; half++) begin
          for (int k = 0; k < 4; k++) begin
            if (image_bucket[buckets[half]][32*k +: 14] == 14'd0) begin
              image_bucket[buckets[half]][32*k +: 32] = {6'(profile), 12'(meter), sig};
              meter_used[meter] = 1'b1;
              flow = {10'(tenant), tuple, 12'(meter), 6'(profile), 1'b1};
              return 1'b1;
            end
          end
        end
      end
      return 1'b0;
    endfunction

    // A tuple that matches no rule of the tenant
    function flow_t world_miss(input int tenant);
      logic [103:0] tuple;
      int buckets [2];
      logic [13:0] sig;
      do begin
        tuple = random_tuple();
        flow_buckets(tenant, tuple, buckets[0], buckets[1], sig);
      end while (bucket_has(buckets[0], sig) || bucket_has(buckets[1], sig));
      return {10'(tenant), tuple, image_tenant[tenant][25:14], image_tenant[tenant][31:26], 1'b0};
    endfunction

    function void world_write();
      for (int i = 0; i < 1024; i++) begin
        if (image_tenant_used[i]) write_tenant(i, image_tenant[i]);
      end
      for (int i = 0; i < 1024; i++) begin
        if (image_bucket_used[i]) write_bucket(i, image_bucket[i]);
      end
    endfunction

    // Add a tenant with rules on the given meters
    function void world_tenant_rules(input int tenant, input logic [4:0] mask, input int base, input int meters [$],
                                      input int profiles [$], input int default_meter, input int default_profile);
      flow_t flow;
      world_tenant(tenant, mask, base, default_meter, default_profile);
      foreach (meters[i]) begin
        if (world_rule(tenant, meters[i], profiles[i % profiles.size()], flow)) begin
          cold_flows.push_back(flow);
        end
      end
    endfunction

    function void write_flow_meters(input int tc, input int tp);
      flow_t flows [$];
      bit written [4096];
      for (int i = 0; i < 4096; i++) written[i] = 1'b0;
      flows = {hot_flows, cold_flows};
      foreach (flows[i]) begin
        if (!written[flows[i].meter]) begin
          written[flows[i].meter] = 1'b1;
          write_meter(int'(flows[i].meter), tc, tp);
        end
      end
    endfunction

    function void read_flow_meters();
      flow_t flows [$];
      bit seen [4096];
      for (int i = 0; i < 4096; i++) seen[i] = 1'b0;
      flows = {hot_flows, cold_flows};
      foreach (flows[i]) begin
        if (!seen[flows[i].meter]) begin
          seen[flows[i].meter] = 1'b1;
          read_meter(int'(flows[i].meter));
        end
      end
    endfunction

    function void push_flows(input int count, input int idle_max);
      flow_t flows [$];
      flows = {hot_flows, cold_flows};
      repeat (count) begin
        offer(make_desc(flows[random_below(flows.size())], traffic_length()), random_below(idle_max + 1), 0);
      end
    endfunction

    // Profiles shared by several runs. Profile 0 has zero bursts, so it is red for any length above 0.
    function void standard_profiles();
      write_profile(0, 0, 0, 0, 0);
      write_profile(1, 150, 300, 4000, 8000);
      write_profile(2, 40, 80, 3000, 6000);
      write_profile(3, 100, 100, 1500, 1500);
      write_profile(4, 10, 200, 20000, 40000);
    endfunction

    function int find_flow(input flow_t flows [$], input int partition);
      foreach (flows[i]) begin
        if (flows[i].hit && int'(flows[i].meter[1:0]) == partition) return i;
      end
      return -1;
    endfunction

    function int random_known_meter();
      return known_meters[random_below(known_meters.size())];
    endfunction

    function void random_operation(input int tenants [$]);
      int choice;
      int number;
      int way;
      int tenant;
      int masks [4];
      masks = {0, 1, 4, 16};
      choice = random_below(10);
      case (choice)
        0, 1: write_meter(random_known_meter(), (random_below(3) == 0) ? 0 : random_range(0, 1500),
                          (random_below(3) == 0) ? 0 : random_range(0, 3000));
        2: read_meter(random_known_meter());
        3: write_profile(random_range(1, 4), random_range(0, 400), random_range(0, 600), random_range(1, 5000),
                         random_range(1, 9000));
        4: read_table(OP_PROFILE_RD, random_range(0, 4));
        5: begin
          do number = random_below(1024); while (!image_bucket_used[number]);
          way = random_below(4);
          if (image_bucket[number][32*way +: 14] != 14'd0) begin
            if (random_below(4) == 0) begin
              image_bucket[number][32*way +: 32] = '0;
            end else begin
              image_bucket[number][32*way + 14 +: 18] = {6'(random_range(1, 4)), 12'(random_known_meter())};
            end
          end
          write_bucket(number, image_bucket[number]);
        end
        6: begin
          do number = random_below(1024); while (!image_bucket_used[number]);
          read_table(OP_BUCKET_RD, number);
        end
        7: begin
          tenant = tenants[random_below(tenants.size())];
          image_tenant[tenant][31:14] = {6'(random_range(1, 4)), 12'(random_known_meter())};
          if (random_below(8) == 0) image_tenant[tenant][4:0] = 5'(masks[random_below(4)]);
          write_tenant(tenant, image_tenant[tenant]);
        end
        8: read_table(OP_TENANT_RD, tenants[random_below(tenants.size())]);
        default: write_config(4'd0, (random_below(4) != 0) ? 4'd2 : 4'(random_below(2)), 4'b0010);
      endcase
    endfunction

    function string resp_name(input logic [1:0] resp);
      return (resp == OKAY) ? "OKAY" : (resp == SLVERR) ? "SLVERR" : $sformatf("RESP%0d", resp);
    endfunction

  endclass

  stimulus stim = new();

  // Sample at every edge, then drive
  always @(posedge clk) begin
    edge_count++;
    short_monitor();

    // Judge the core outputs from the second edge after rst_n is first sampled low, once the reset has acted
    if (rst_n !== 1'b1 && first_reset_edge < 0) first_reset_edge = edge_count;
    if (first_reset_edge >= 0 && edge_count >= first_reset_edge + longint'(RESET_SETTLE - 1)) powered = 1'b1;
    if (!rst_n) begin
      core_reset_edges++;
      cycle_index = -1;
    end else begin
      core_reset_edges = 0;
      cycle_index++;
    end

    // Accepted descriptor
    if (rst_n && desc_valid && desc_ready === 1'b1) begin
      $display("TRACE desc n=%0d data=%040h", cycle_index, desc_data);
      accepted_total++;
      accepted_since_reset++;
      last_accept_cycle = cycle_index;
      accept_edges.push_back(edge_count);
      if (burst_record) burst_accept.push_back(cycle_index);
      u_scoreboard.model.accept(cycle_index, desc_data);
      void'(offer_queue.pop_front());
      head_age = 0;
    end
    if (rst_n && desc_valid && desc_ready !== 1'b1) begin
      stall_edges++;
    end

    // Verdict, once the power-up reset has acted
    if (powered && verdict_valid === 1'b1) begin
      $display("TRACE verdict data=%010h", verdict_data);
      if (core_reset_edges >= RESET_SETTLE) begin
        fail("verdict_valid high during core reset");
      end
      if (accept_edges.size() > 0) begin
        last_latency = edge_count - accept_edges.pop_front();
        if (burst_record) burst_latency.push_back(last_latency);
      end
      verdicts_seen++;
      u_scoreboard.model.observe(verdict_data);
    end
    u_scoreboard.model.advance();
    if (u_scoreboard.model.outstanding() > max_outstanding) begin
      max_outstanding = u_scoreboard.model.outstanding();
    end

    // Outputs while the core is held in reset, and as it leaves it
    if (core_reset_edges >= RESET_SETTLE) begin
      if (desc_ready !== 1'b0) fail("desc_ready not low during core reset");
      if (axi_phase !== 1'b0) fail("axi_phase toggles during core reset");
    end
    if (cycle_index == 0 && desc_ready !== 1'b0) fail("desc_ready high at the first edge after rst_n is released");

    if ((powered && core_reset_edges == 0) || core_reset_edges >= RESET_SETTLE) begin
      if ($isunknown({desc_ready, verdict_valid, axi_phase})) fail("unknown control output");
      if (verdict_valid === 1'b1 && $isunknown(verdict_data)) fail("unknown verdict_data");
    end

    // Judge the AXI outputs only after the first AXI edge, which resets them
    axi_now = powered && axi_phase === 1'b1;
    if (axi_first_edge >= 0) begin
      if (axi_quiet && {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b00000) begin
        fail($sformatf("AXI aw/w ready, b valid, ar ready, r valid = %b after the AXI reset at edge %0d, before its release",
                       {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}, axi_reset_edge));
      end
      if (axi_now && $isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
        fail("unknown AXI handshake output");
      end
      if (axi_now && !axi_quiet && s_axi_bvalid === 1'b1 && !b_expected) begin
        fail("B response with no write waiting for one");
      end
      if (axi_now && !axi_quiet && s_axi_rvalid === 1'b1 && !r_expected) begin
        fail("R response with no read waiting for one");
      end
    end

    // Count AXI edges after both resets are sampled high. The second is the release, and the readies may rise one
    // AXI cycle later, so they are still low when sampled at the third.
    if (rst_n !== 1'b1 || axi_rst_n !== 1'b1) begin
      resets_high = 1'b0;
      axi_release_edges = 0;
    end else begin
      if (resets_high && axi_now && axi_release_edges < 3) begin
        axi_release_edges++;
        if (axi_quiet && axi_release_edges == 2) ->axi_released;
      end
      resets_high = 1'b1;
    end
    if (axi_quiet && axi_release_edges >= 3) axi_quiet = 1'b0;

    // Reset the master at the first AXI edge after axi_rst_n is sampled low
    if (axi_now) begin
      axi_edge_time = $realtime;
      if (axi_first_edge < 0) axi_first_edge = edge_count;
      if (axi_reset_armed) begin
        axi_reset_armed = 1'b0;
        axi_reset_edge = edge_count;
        axi_generation++;
        axi_quiet = 1'b1;
        b_expected = 1'b0;
        r_expected = 1'b0;
      end
    end
    if (axi_rst_n !== 1'b1) axi_reset_armed = 1'b1;

    // Stop a run that hangs with descriptors outstanding
    if (verdict_valid === 1'b1 || u_scoreboard.model.outstanding() == 0 || !rst_n) begin
      quiet_edges = 0;
    end else begin
      quiet_edges++;
    end
    if (quiet_edges > VERDICT_TIMEOUT) begin
      fail($sformatf("no verdict for %0d cycles with %0d descriptors outstanding", VERDICT_TIMEOUT,
                     u_scoreboard.model.outstanding()));
    end
    if (edge_count > watchdog_edges) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_edges));
    end

    // Drive the next offer
    #(drive_offset);
    if (hold_desc || !rst_n) begin
      desc_valid = 1'b0;
    end else if (offer_queue.size() > 0 && head_age >= int'(offer_queue[0].idle_before)
                 && longint'(offer_queue[0].not_before) <= cycle_index + 1
                 && longint'(offer_queue[0].after_ops) <= op_retired) begin
      desc_valid = 1'b1;
      desc_data = offer_queue[0].data;
    end else begin
      desc_valid = 1'b0;
      if (offer_queue.size() > 0) begin
        head_age++;
      end
    end
    while (traffic_on && offer_queue.size() < 4) begin
      stim.generate_traffic();
    end
  end

  // AXI edge: a clk edge at which axi_clk also rises
  task automatic axi_edge();
    do begin
      @(posedge clk);
    end while (axi_phase !== 1'b1);
  endtask

  // Start just after an AXI edge. An engine that has just reset is already there, and a request queued at the
  // time of an AXI edge, or marked to start at once, starts in the cycle that follows it.
  task automatic axi_start(input bit at_edge);
    if (at_edge) return;
    if (axi_edge_time != $realtime && axi_start_time != $realtime) axi_edge();
    #(drive_offset);
  endtask

  // AXI channel requests, served in order by one process per channel
  typedef struct packed {
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
  } axi_request_t;

  axi_request_t write_queue [$];
  axi_request_t read_queue [$];
  longint write_issued = 0;
  longint write_retired = 0;
  longint read_issued = 0;
  longint read_retired = 0;
  logic [3:0] write_outcome [longint];
  logic [34:0] read_outcome [longint];
  event write_kick;
  event write_done;
  event read_kick;
  event read_done;

  // Write channel. The master resets with the slave, at the first AXI edge after axi_rst_n is sampled low, and
  // counts no handshake at that edge.
  initial begin : write_engine
    axi_request_t request;
    int generation;
    longint start_edge;
    bit at_edge;
    bit address_done;
    bit data_done;
    bit done;
    logic [1:0] resp;
    logic awready;
    logic wready;
    logic bvalid;
    logic [1:0] bresp;
    int ready_delay;
    at_edge = 1'b0;
    forever begin
      while (write_queue.size() == 0) begin
        at_edge = 1'b0;
        @(write_kick);
      end
      request = write_queue[0];
      done = 1'b0;
      resp = 2'b11;
      axi_start(at_edge);
      at_edge = 1'b0;
      generation = axi_generation;
      s_axi_awaddr = request.address;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = request.data;
      s_axi_wstrb = request.strobe;
      s_axi_wvalid = 1'b1;
      address_done = 1'b0;
      data_done = 1'b0;
      ready_delay = axi_backpressure ? stim.random_below(3) : 0;
      start_edge = edge_count;
      forever begin
        axi_edge();
        awready = s_axi_awready;
        wready = s_axi_wready;
        bvalid = s_axi_bvalid;
        bresp = s_axi_bresp;
        #(drive_offset);
        if (generation != axi_generation) begin
          if ((s_axi_awvalid && awready === 1'b1) || (s_axi_wvalid && wready === 1'b1)) begin
            $display("NOTE AW or W handshake offered at the AXI reset edge, not counted");
          end
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          s_axi_bready = 1'b0;
          at_edge = 1'b1;
          break;
        end
        if (s_axi_awvalid && awready === 1'b1) address_done = 1'b1;
        if (s_axi_wvalid && wready === 1'b1) data_done = 1'b1;
        if (s_axi_bready && bvalid === 1'b1) begin
          resp = bresp;
          done = 1'b1;
        end
        if (address_done) s_axi_awvalid = 1'b0;
        if (data_done) s_axi_wvalid = 1'b0;
        if (done) begin
          s_axi_bready = 1'b0;
          b_expected = 1'b0;
          break;
        end
        if (address_done && data_done && !b_expected) begin
          b_expected = 1'b1;
          write_handshake_edge = edge_count;
          write_handshake_cycle = cycle_index;
          write_handshake_address = request.address;
        end
        if (b_expected && !hold_responses) begin
          if (ready_delay > 0) begin
            ready_delay--;
          end else begin
            s_axi_bready = 1'b1;
          end
        end
        if (edge_count - start_edge > AXI_TIMEOUT) begin
          fail($sformatf("AXI write to %04h: no %s after %0d cycles", request.address,
                         (address_done && data_done) ? "B response" : "AW/W handshake", AXI_TIMEOUT));
        end
      end
      void'(write_queue.pop_front());
      write_outcome[write_retired] = {address_done && data_done, done, resp};
      write_retired++;
      ->write_done;
    end
  end

  // Read channel, reset like the write channel
  initial begin : read_engine
    axi_request_t request;
    int generation;
    longint start_edge;
    bit at_edge;
    bit address_done;
    bit done;
    logic [1:0] resp;
    logic [31:0] data;
    logic arready;
    logic rvalid;
    logic [31:0] rdata;
    logic [1:0] rresp;
    int ready_delay;
    at_edge = 1'b0;
    forever begin
      while (read_queue.size() == 0) begin
        at_edge = 1'b0;
        @(read_kick);
      end
      request = read_queue[0];
      done = 1'b0;
      resp = 2'b11;
      data = '0;
      axi_start(at_edge);
      at_edge = 1'b0;
      generation = axi_generation;
      s_axi_araddr = request.address;
      s_axi_arvalid = 1'b1;
      address_done = 1'b0;
      ready_delay = axi_backpressure ? stim.random_below(3) : 0;
      start_edge = edge_count;
      forever begin
        axi_edge();
        arready = s_axi_arready;
        rvalid = s_axi_rvalid;
        rdata = s_axi_rdata;
        rresp = s_axi_rresp;
        #(drive_offset);
        if (generation != axi_generation) begin
          if (s_axi_arvalid && arready === 1'b1) $display("NOTE AR handshake offered at the AXI reset edge, not counted");
          s_axi_arvalid = 1'b0;
          s_axi_rready = 1'b0;
          at_edge = 1'b1;
          break;
        end
        if (s_axi_arvalid && arready === 1'b1) address_done = 1'b1;
        if (s_axi_rready && rvalid === 1'b1) begin
          data = rdata;
          resp = rresp;
          done = 1'b1;
        end
        if (address_done) s_axi_arvalid = 1'b0;
        if (done) begin
          s_axi_rready = 1'b0;
          r_expected = 1'b0;
          break;
        end
        if (address_done) begin
          r_expected = 1'b1;
          if (hold_responses) begin
            s_axi_rready = 1'b0;
          end else if (ready_delay > 0) begin
            ready_delay--;
          end else begin
            s_axi_rready = 1'b1;
          end
        end
        if (edge_count - start_edge > AXI_TIMEOUT) begin
          fail($sformatf("AXI read of %04h: no %s after %0d cycles", request.address,
                         address_done ? "R response" : "AR handshake", AXI_TIMEOUT));
        end
      end
      void'(read_queue.pop_front());
      read_outcome[read_retired] = {done, resp, data};
      read_retired++;
      ->read_done;
    end
  end

  // Queue an access, and collect its outcome later
  function automatic longint axi_write_issue(input logic [15:0] address, input logic [31:0] data,
                                             input logic [3:0] strobe);
    write_queue.push_back({address, data, strobe});
    ->write_kick;
    write_issued++;
    return write_issued - 1;
  endfunction

  function automatic longint axi_read_issue(input logic [15:0] address);
    read_queue.push_back({address, 32'd0, 4'd0});
    ->read_kick;
    read_issued++;
    return read_issued - 1;
  endfunction

  // Taken means that AW and W were both transferred, whether or not B came
  task automatic axi_write_wait(input longint id, output logic [1:0] resp, output bit done, output bit taken);
    while (write_retired <= id) begin
      @(write_done);
    end
    {taken, done, resp} = write_outcome[id];
    write_outcome.delete(id);
  endtask

  task automatic axi_read_wait(input longint id, output logic [31:0] data, output logic [1:0] resp, output bit done);
    while (read_retired <= id) begin
      @(read_done);
    end
    {done, resp, data} = read_outcome[id];
    read_outcome.delete(id);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp, output bit done);
    bit taken;
    axi_write_wait(axi_write_issue(address, data, strobe), resp, done, taken);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] resp,
                          output bit done);
    axi_read_wait(axi_read_issue(address), data, resp, done);
  endtask

  // Register access with an expected response
  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input logic [1:0] want);
    logic [1:0] resp;
    bit done;
    axi_write(address, data, strobe, resp, done);
    if (!done || resp !== want) begin
      fail($sformatf("write to %04h: done %0d, response %0d, expected %0d", address, done, resp, want));
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data, input logic [1:0] want);
    logic [1:0] resp;
    bit done;
    axi_read(address, data, resp, done);
    if (!done || resp !== want) begin
      fail($sformatf("read of %04h: done %0d, response %0d, expected %0d", address, done, resp, want));
    end
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] want);
    logic [31:0] data;
    read_register(address, data, OKAY);
    if ((data & mask) !== (want & mask)) begin
      fail($sformatf("register %04h reads %08h, expected %08h under mask %08h", address, data, want, mask));
    end
  endtask

  // Staging and result shadows
  logic [31:0] stage_shadow [4] = '{32'd0, 32'd0, 32'd0, 32'd0};
  bit stage_known [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic [127:0] last_result = '0;
  logic [23:0] last_op_tick = '0;
  logic [3:0] config_shift = 4'd8;
  logic [3:0] config_log2 = 4'd9;
  int ops_done = 0;

  // Operation requests, served one at a time (opcode 9 writes CONFIG)
  typedef struct packed {
    logic [3:0] opcode;
    logic [11:0] index;
    logic [127:0] stage;
    logic [3:0] strobe;
    logic tolerant;
  } op_request_t;

  op_request_t op_queue [$];
  logic [2:0] op_outcome [longint];
  longint op_in_core = -1;
  event op_kick;
  event op_done;

  initial begin : operation_engine
    op_request_t request;
    int words;
    bit done;
    bit taken;
    bit in_core;
    logic [1:0] resp;
    logic [31:0] value;
    logic [31:0] word;
    logic [31:0] slot;
    logic [31:0] tick;
    logic [127:0] data;
    longint cycle_start;
    longint count_start;
    longint cycle_end;
    longint count_end;
    forever begin
      while (op_queue.size() == 0) begin
        @(op_kick);
      end
      request = op_queue[0];
      done = 1'b1;
      resp = OKAY;

      // Stage only the words that the operation uses and that changed
      case (int'(request.opcode))
        OP_TENANT_WR: words = 1;
        OP_BUCKET_WR: words = 4;
        OP_PROFILE_WR: words = 4;
        OP_METER_WR: words = 2;
        default: words = 0;
      endcase
      for (int k = 0; k < words && done; k++) begin
        if (!stage_known[k] || stage_shadow[k] !== request.stage[32*k +: 32]) begin
          axi_write(REG_STAGE0 + 16'(4 * k), request.stage[32*k +: 32], 4'hF, resp, done);
          if (done && resp !== OKAY) fail($sformatf("STAGE%0d write answered %0d", k, resp));
          stage_shadow[k] = request.stage[32*k +: 32];
          stage_known[k] = done;
        end
      end

      // Launch and wait for B
      if (done) begin
        cycle_start = cycle_index;
        count_start = accepted_since_reset;
        u_scoreboard.model.op_begin(count_start);
        if (int'(request.opcode) == OP_CONFIG_WR) begin
          if (request.strobe[0]) config_shift = request.stage[3:0];
          if (request.strobe[1]) config_log2 = request.stage[11:8];
          value = {20'd0, config_log2, 4'd0, config_shift};
          data = {96'd0, value};
          axi_write_wait(axi_write_issue(REG_CONFIG, request.stage[31:0], request.strobe), resp, done, taken);
        end else begin
          data = {stage_shadow[3], stage_shadow[2], stage_shadow[1], stage_shadow[0]};
          axi_write_wait(axi_write_issue(REG_COMMAND, {4'd0, request.index, 12'd0, request.opcode}, 4'hF), resp, done,
                         taken);
        end

        // Report an operation that an AXI reset cut off after the slave took it. It may still run in the core, at
        // a slot after the descriptors counted here, and surely runs when it was seen there.
        if (!done) begin
          in_core = op_in_core == op_retired;
          if (taken) begin
            $display("TRACE cutoff opcode=%0d index=%0d data=%032h from=%0d taken=%0d", request.opcode,
                     (int'(request.opcode) == OP_CONFIG_WR) ? 0 : int'(request.index), data, count_start, in_core);
          end
          u_scoreboard.model.op_abandon(int'(request.opcode), int'(request.index), data, request.strobe, taken, in_core);
          if (!request.tolerant) fail($sformatf("operation %0d on %0d cut off", request.opcode, request.index));
        end
      end

      // Slot, tick and result for the trace and the model
      if (done) begin
        cycle_end = cycle_index;
        count_end = accepted_since_reset;
        read_register(REG_OP_SLOT, slot, OKAY);
        read_register(REG_OP_TICK, tick, OKAY);
        if (tick[31:24] !== 8'd0) fail($sformatf("OP_TICK bits [31:24] read %02h", tick[31:24]));
        last_op_tick = tick[23:0];
        if (resp == OKAY && (int'(request.opcode) == OP_TENANT_RD || int'(request.opcode) == OP_BUCKET_RD
                             || int'(request.opcode) == OP_PROFILE_RD || int'(request.opcode) == OP_METER_RD)) begin
          for (int k = 0; k < 4; k++) begin
            read_register(REG_RESULT0 + 16'(4 * k), word, OKAY);
            last_result[32*k +: 32] = word;
          end
        end
        $display("TRACE op opcode=%0d index=%0d data=%032h resp=%s slot=%0d tick=%0d result=%032h", request.opcode,
                 (int'(request.opcode) == OP_CONFIG_WR) ? 0 : int'(request.index), data, stim.resp_name(resp), slot,
                 tick[23:0], last_result);
        ops_done++;
        u_scoreboard.model.op_complete(int'(request.opcode), int'(request.index), data, request.strobe, resp,
                                       longint'(slot), tick[23:0], last_result, cycle_start, cycle_end, count_start,
                                       count_end);
      end
      void'(op_queue.pop_front());
      op_outcome[op_retired] = {done, resp};
      op_retired++;
      ->op_done;
    end
  end

  task automatic wait_operation(input longint id, output logic [1:0] resp, output bit done);
    while (op_retired <= id) begin
      @(op_done);
    end
    {done, resp} = op_outcome[id];
    op_outcome.delete(id);
  endtask

  task automatic wait_ops();
    while (op_retired < op_issued) begin
      @(op_done);
    end
    #(reset_offset);
  endtask

  // Waits
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #(reset_offset);
  endtask

  task automatic wait_drained(input longint limit);
    longint start;
    start = edge_count;
    while (!(offer_queue.size() == 0 && !desc_valid && op_retired == op_issued && u_scoreboard.model.drained())) begin
      @(posedge clk);
      #(reset_offset);
      if (edge_count - start > limit) begin
        fail($sformatf("traffic did not drain in %0d cycles: %0d offers left, %0d verdicts outstanding", limit,
                       offer_queue.size(), u_scoreboard.model.outstanding()));
      end
    end
  endtask

  task automatic start_traffic();
    wait_ops();
    traffic_on = 1'b1;
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    wait_drained(50000);
  endtask

  // Resets
  task automatic release_resets();
    @(posedge clk);
    #(reset_offset);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    hold_desc = 1'b0;
    u_scoreboard.model.core_reset(1'b0);
    accept_edges.delete();
    accepted_since_reset = 0;
    config_shift = 4'd8;
    config_log2 = 4'd9;
    $display("TRACE reset core");
    $display("TRACE reset axi");
  endtask

  task automatic bring_up();
    wait_cycles(20);
    release_resets();
    wait_ready();
    expect_register(REG_ID, '1, ID_VALUE);
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    longint start;
    start = edge_count;
    do begin
      read_register(REG_STATUS, status, OKAY);
      if (edge_count - start > 2000) fail("STATUS.READY not set 2000 cycles after reset");
    end while (status[1] !== 1'b1);
  endtask

  // Core reset alone; every meter must be written again before a descriptor may use it
  task automatic core_reset_pulse(input int cycles, input bit op_in_core);
    @(posedge clk);
    #(reset_offset);
    rst_n = 1'b0;
    hold_desc = 1'b1;
    traffic_on = 1'b0;
    offer_queue.delete();
    $display("NOTE core reset asserted");
    repeat (cycles) @(posedge clk);
    #(reset_offset);
    u_scoreboard.model.core_reset(op_in_core);
    accept_edges.delete();
    accepted_since_reset = 0;
    config_shift = 4'd8;
    config_log2 = 4'd9;
    $display("TRACE reset core");
    rst_n = 1'b1;
    hold_desc = 1'b0;
  endtask

  // Offer a STAGE2 write and an ID read in the cycle before the AXI reset edge, so that the slave first sees
  // their valids at that edge
  longint edge_write = -1;
  longint edge_read = -1;

  task automatic offer_at_reset_edge();
    axi_start_time = $realtime;
    edge_write = axi_write_issue(REG_STAGE0 + 16'd8, ~stage_shadow[2], 4'hF);
    edge_read = axi_read_issue(REG_ID);
  endtask

  // AXI reset alone for one clk cycle, sampled low at an AXI edge or at the clk edge just after one, or at the next
  // clk edge when called just after an AXI edge. Returns once the reset has taken effect, at the next AXI edge.
  task automatic axi_reset_pulse(input bit on_axi_edge, input bit at_once = 1'b0, input bit offer = 1'b0);
    int generation;
    if (!at_once) begin
      axi_edge();
      if (on_axi_edge) @(posedge clk);
      #(reset_offset);
    end
    generation = axi_generation;
    axi_rst_n = 1'b0;
    $display("TRACE reset axi");
    if (offer && !on_axi_edge) offer_at_reset_edge();
    @(posedge clk);
    #(reset_offset);
    axi_rst_n = 1'b1;
    if (offer && on_axi_edge) offer_at_reset_edge();
    wait (axi_generation != generation);
    #(reset_offset);
    if (on_axi_edge) begin
      $display("NOTE AXI reset sampled at an AXI edge, master reset at edge %0d", axi_reset_edge);
    end else begin
      $display("NOTE AXI reset sampled just after an AXI edge, master reset at edge %0d", axi_reset_edge);
    end
  endtask

  // End of a run
  task automatic finish_run();
    traffic_on = 1'b0;
    wait_drained(50000);
    wait_cycles(64);
    if (verdicts_seen == 0) fail("no verdicts seen");
    if (!u_scoreboard.model.drained()) fail("model not drained at the end");
    $display("NOTE %0d verdicts checked, %0d operation results checked, %0d operations", u_scoreboard.model.verdicts_checked,
             u_scoreboard.model.ops_checked, ops_done);
    $display("NOTE colors green %0d yellow %0d red %0d, rule hits %0d, stalled offers %0d, most in flight %0d",
             u_scoreboard.model.colors[0], u_scoreboard.model.colors[1], u_scoreboard.model.colors[2], u_scoreboard.model.rule_hits,
             stall_edges, max_outstanding);
    $display("FIGURE cycles %0d", edge_count);
    $display("BENCH PASS");
    $finish;
  endtask

  // Sustained rate and idle latency
  task automatic test_workload();
    int tenants [8];
    int meters [$];
    int profiles [$];
    int pick;
    int base;
    logic [4:0] mask;
    longint accepted_start;
    longint edge_start;
    longint latency_max;
    real throughput;
    bring_up();
    stim.write_config(4'd4, 4'd1, 4'b0011);
    stim.world_clear(4'd1);
    profiles = {1, 2, 3, 4};
    for (int i = 0; i < 8; i++) begin
      tenants[i] = 100 * i + stim.random_below(100);
      base = (i == 7) ? 511 : 64 * i + 2 + stim.random_below(56);
      mask = (i % 4 == 0) ? 5'b00000 : (i % 4 == 1) ? 5'b00100 : (i % 4 == 2) ? 5'b10011 : 5'b01000;
      meters.delete();
      for (int r = 0; r < 12; r++) begin
        meters.push_back(stim.new_meter(-1, -1));
      end
      stim.world_tenant_rules(tenants[i], mask, base, meters, profiles, stim.new_meter(-1, -1), 1 + i % 4);
    end

    // Move eight rules to the hot list
    for (int i = 0; i < 8; i++) begin
      pick = stim.random_below(cold_flows.size());
      hot_flows.push_back(cold_flows[pick]);
      cold_flows.delete(pick);
    end
    for (int i = 0; i < 8; i++) begin
      cold_flows.push_back(stim.world_miss(tenants[i]));
    end
    stim.world_write();
    stim.standard_profiles();
    stim.write_flow_meters(2000, 4000);
    $display("NOTE %0d hot and %0d cold flows", hot_flows.size(), cold_flows.size());

    // Latency of a lone descriptor through each partition
    latency_max = 0;
    for (int partition = 0; partition < 4; partition++) begin
      pick = stim.find_flow(cold_flows, partition);
      if (pick < 0) fail($sformatf("bench setup: no flow in partition %0d", partition));
      wait_drained(20000);
      wait_cycles(48);
      stim.offer(stim.make_desc(cold_flows[pick], 100), 0, 0);
      wait_drained(20000);
      $display("NOTE latency %0d cycles through partition %0d", last_latency, partition);
      if (last_latency > latency_max) latency_max = last_latency;
    end

    // Offer one descriptor per cycle and measure after warm-up
    traffic_hot_percent = 20;
    traffic_idle_max = 0;
    start_traffic();
    wait_cycles(500);
    accepted_start = accepted_total;
    edge_start = edge_count;
    wait_cycles(4000);
    throughput = real'(accepted_total - accepted_start) / real'(edge_count - edge_start);
    stop_traffic();
    $display("FIGURE throughput %0.3f", throughput);
    $display("FIGURE latency_cycles %0d", latency_max);
    foreach (hot_flows[i]) begin
      stim.read_meter(int'(hot_flows[i].meter));
    end
    if (throughput < THROUGHPUT_LIMIT) begin
      fail($sformatf("throughput %0.3f below the specification's %0.2f", throughput, THROUGHPUT_LIMIT));
    end
    if (latency_max > longint'(LATENCY_LIMIT)) begin
      fail($sformatf("latency %0d cycles above the specification's %0d", latency_max, LATENCY_LIMIT));
    end
  endtask

  // Offer a list of flows at exact cycles, gap apart
  task automatic offer_spaced(input flow_t flows [$], input int gap, input int phase, input int period);
    longint start;
    wait_drained(20000);
    wait_cycles(40);
    start = cycle_index + 4;
    while (period > 0 && int'(start % longint'(period)) != phase) start++;
    foreach (flows[i]) begin
      stim.offer(stim.make_desc(flows[i], stim.random_range(200, 900)), 0, start + longint'(i * gap));
    end
  endtask

  // Back-to-back hits on one meter
  task automatic test_same_meter();
    int meters [$];
    int profiles [$];
    flow_t a;
    flow_t b;
    flow_t c;
    flow_t d;
    flow_t e;
    flow_t f;
    flow_t g;
    flow_t pattern [$];
    bring_up();
    stim.write_config(4'd3, 4'd0, 4'b0011);
    stim.world_clear(4'd0);
    meters = {stim.new_meter(1, 2), stim.new_meter(1, 2), stim.new_meter(1, 3), stim.new_meter(2, -1), stim.new_meter(0, -1),
               stim.new_meter(3, -1), stim.new_meter(1, 2)};
    profiles = {1, 2, 1, 2, 1, 2, 3};
    stim.world_tenant_rules(5, 5'b00000, 100, meters, profiles, stim.new_meter(0, 0), 1);
    if (cold_flows.size() != 7) fail("bench setup: rules not placed");
    a = cold_flows[0];
    b = cold_flows[1];
    c = cold_flows[2];
    d = cold_flows[3];
    e = cold_flows[4];
    f = cold_flows[5];
    g = cold_flows[6];
    cold_flows.push_back(stim.world_miss(5));
    stim.world_write();
    stim.write_profile(0, 0, 0, 0, 0);
    stim.write_profile(1, 300, 500, 1500, 3000);
    stim.write_profile(2, 120, 250, 2000, 2500);
    stim.write_profile(3, 50, 60, 1000, 1200);
    stim.write_flow_meters(1000, 2000);

    // One meter, gaps 1 to 6, at several tick phases
    for (int gap = 1; gap <= 6; gap++) begin
      for (int phase = 0; phase < 8; phase += 3) begin
        $display("NOTE same meter, gap %0d, tick phase %0d", gap, phase);
        offer_spaced({a, a, a, a, a}, gap, phase, 8);
      end
    end

    // Two meters alternating, same sub-bank, same partition, other partition
    for (int gap = 1; gap <= 3; gap++) begin
      offer_spaced({a, b, a, b, a, b}, gap, 7, 8);
      offer_spaced({a, g, a, g, a, g}, gap, 6, 8);
      offer_spaced({a, c, a, c, a, c}, gap, 5, 8);
      offer_spaced({a, e, a, e, a, e}, gap, 4, 8);
    end
    offer_spaced({a, b, a, c, a, g, a, b, b, a}, 1, 7, 8);
    offer_spaced({a, e, f, a, d, e, a, b, c, a}, 1, 0, 8);

    // Chains on one meter of every partition, with lengths that keep the buckets near their caps or drain them
    pattern = {e, a, d, f};
    foreach (pattern[i]) begin
      for (int burst = 0; burst < 12; burst++) begin
        wait_drained(20000);
        wait_cycles(8 * stim.random_range(0, 30));
        repeat (8) begin
          stim.offer(stim.make_desc(pattern[i], (burst % 2 == 0) ? stim.random_range(0, 160) : stim.random_range(100, 2600)),
                     0, 0);
        end
        wait_drained(20000);
        stim.read_meter(int'(pattern[i].meter));
      end
    end

    // Random mix with short gaps
    wait_drained(20000);
    pattern = {a, b, c, g, d};
    repeat (400) begin
      stim.offer(stim.make_desc(pattern[stim.random_below(pattern.size())], stim.random_range(100, 1200)), stim.random_below(4), 0);
    end
    wait_drained(20000);
    stim.read_flow_meters();

    // Buckets and bursts across all 20 bits. The first update of each group reads its buckets, the rest chain at gap 1.
    pattern = {a, b, c, d, e, f, g};
    for (int round = 0; round < 12; round++) begin
      wait_drained(20000);
      for (int profile = 1; profile <= 3; profile++) begin
        stim.write_profile(profile, (stim.random_below(3) == 0) ? 0 : stim.random_range(1, 3000),
                           (stim.random_below(3) == 0) ? 0 : stim.random_range(1, 3000), stim.wide_value(),
                           stim.wide_value());
      end
      foreach (pattern[i]) begin
        stim.write_meter(int'(pattern[i].meter), stim.wide_value(), stim.wide_value());
      end
      wait_ops();
      repeat (3) begin
        foreach (pattern[i]) begin
          repeat (stim.random_range(1, 3)) stim.offer(stim.make_desc(pattern[i], stim.random_range(0, 16383)), 0, 0);
        end
      end
      wait_drained(20000);
      foreach (pattern[i]) begin
        stim.read_meter(int'(pattern[i].meter));
      end
    end
  endtask

  // Whole-byte rates down to one byte per tick
  task automatic test_low_rate();
    int meters [$];
    int profiles [$];
    int shifts [$];
    int ticks;
    longint start;
    int length;
    bring_up();
    stim.world_clear(4'd0);
    meters = {stim.new_meter(0, -1), stim.new_meter(1, -1), stim.new_meter(2, -1), stim.new_meter(3, -1), stim.new_meter(0, -1),
               stim.new_meter(1, -1)};
    profiles = {1, 2, 3, 4, 5, 1};
    stim.world_tenant_rules(40, 5'b00000, 7, meters, profiles, stim.new_meter(2, -1), 2);
    cold_flows.push_back(stim.world_miss(40));
    stim.write_config(4'd0, 4'd0, 4'b0011);
    stim.world_write();
    stim.write_profile(1, 1, 2, 64, 128);
    stim.write_profile(2, 1, 1, 1, 1);
    stim.write_profile(3, 0, 1, 0, 100);
    stim.write_profile(4, 2, 3, 200, 300);
    stim.write_profile(5, 1, 1, 1048575, 1048575);
    shifts = {0, 2, 5, 8};
    foreach (shifts[s]) begin
      $display("NOTE TICK_SHIFT %0d", shifts[s]);
      stim.write_config(4'(shifts[s]), 4'd0, 4'b0001);
      stim.write_flow_meters(0, 0);
      ticks = (shifts[s] <= 2) ? 150 : (shifts[s] == 5) ? 40 : 12;
      wait_ops();
      start = ((cycle_index >> shifts[s]) + 2) << shifts[s];
      for (int t = 0; t < ticks; t++) begin
        foreach (cold_flows[i]) begin
          if (stim.random_below(2) == 0) begin
            length = (int'(cold_flows[i].meter) == meters[0]) ? 64 : stim.random_range(1, 4);
            stim.offer(stim.make_desc(cold_flows[i], length), 0, start + (longint'(t) << shifts[s]));
          end
        end
      end
      wait_drained(20000);
      stim.read_flow_meters();
    end

    // Widest shift: the tick hardly moves
    stim.write_config(4'd15, 4'd0, 4'b0001);
    stim.write_flow_meters(3, 5);
    stim.push_flows(20, 0);
    wait_drained(20000);
    stim.read_flow_meters();
  endtask

  // Known meters for operations under traffic
  int known_meters [$];

  // Table and meter operations on the entries that the traffic uses
  task automatic test_ops_traffic();
    int meters [$];
    int spare [$];
    int profiles [$];
    int tenants [$];
    bring_up();
    stim.write_config(4'd2, 4'd2, 4'b0011);
    stim.world_clear(4'd2);
    profiles = {1, 2, 3, 4};
    for (int i = 0; i < 8; i++) begin
      meters.push_back(stim.new_meter(i % 4, -1));
    end
    for (int i = 0; i < 6; i++) begin
      spare.push_back(stim.new_meter(-1, -1));
    end
    tenants = {17, 300};
    stim.world_tenant_rules(17, 5'b00000, 20, {meters[0], meters[1], meters[2], meters[3], meters[0], meters[1]},
                       profiles, meters[6], 1);
    stim.world_tenant_rules(300, 5'b00001, 200, {meters[2], meters[3], meters[4], meters[5], meters[4], meters[5]},
                       profiles, meters[7], 2);
    cold_flows.push_back(stim.world_miss(17));
    cold_flows.push_back(stim.world_miss(300));
    stim.world_write();
    stim.standard_profiles();
    known_meters = {meters, spare};
    foreach (known_meters[i]) begin
      stim.write_meter(known_meters[i], 1000, 2000);
    end

    // Keep about two descriptors in three cycles going while operations run
    axi_backpressure = 1'b1;
    traffic_hot_percent = 0;
    traffic_idle_max = 1;
    traffic_length_min = 64;
    traffic_length_max = 1500;
    start_traffic();
    wait_cycles(100);
    for (int i = 0; i < 70; i++) begin
      stim.random_operation(tenants);
    end
    wait_ops();
    stop_traffic();
    foreach (known_meters[i]) begin
      stim.read_meter(known_meters[i]);
    end
  endtask

  // Misses on one sub-bank fill the window and the dispatch FIFO
  task automatic test_window_fill();
    int slow_meters [$];
    int fast_meters [$];
    flow_t slow [$];
    flow_t fast [$];
    longint stalls;
    int lead;
    bring_up();
    stim.write_config(4'd4, 4'd2, 4'b0011);
    stim.world_clear(4'd2);
    for (int i = 0; i < 60; i++) begin
      slow_meters.push_back(stim.new_meter(0, 1));
    end
    for (int i = 0; i < 12; i++) begin
      fast_meters.push_back(stim.new_meter(1 + i % 3, -1));
    end
    stim.world_tenant_rules(3, 5'b00000, 10, slow_meters[0:29], {1, 2}, stim.new_meter(0, 1), 1);
    stim.world_tenant_rules(700, 5'b00000, 300, slow_meters[30:59], {2, 1}, stim.new_meter(0, 1), 2);
    slow = cold_flows;
    cold_flows.delete();
    stim.world_tenant_rules(520, 5'b00000, 400, fast_meters, {1, 2}, stim.new_meter(2, -1), 1);
    fast = cold_flows;
    cold_flows = slow;
    hot_flows = fast;
    stim.world_write();
    stim.write_profile(1, 100, 200, 3000, 6000);
    stim.write_profile(2, 30, 60, 2000, 2500);
    stim.write_flow_meters(1000, 2000);
    $display("NOTE %0d flows on one sub-bank, %0d elsewhere", slow.size(), fast.size());

    // Every descriptor a miss on partition 0, sub-bank 1
    stalls = stall_edges;
    for (int k = 0; k < 1200; k++) begin
      stim.offer(stim.make_desc(slow[k % slow.size()], stim.random_range(64, 1500)), 0, 0);
    end
    wait_drained(20000);
    $display("NOTE one sub-bank: desc_ready low for %0d offers, most in flight %0d", stall_edges - stalls,
             max_outstanding);
    if (stall_edges == stalls) fail("desc_ready never dropped with every miss on one sub-bank");

    // Half on the slow sub-bank, half elsewhere
    stalls = stall_edges;
    for (int k = 0; k < 800; k++) begin
      if (k % 2 == 0) begin
        stim.offer(stim.make_desc(slow[(k / 2) % slow.size()], stim.random_range(64, 1500)), 0, 0);
      end else begin
        stim.offer(stim.make_desc(fast[stim.random_below(fast.size())], stim.random_range(64, 1500)), 0, 0);
      end
    end
    wait_drained(20000);
    $display("NOTE mixed: desc_ready low for %0d offers", stall_edges - stalls);

    // One meter of the sub-bank, every descriptor a hit
    for (int k = 0; k < 300; k++) begin
      stim.offer(stim.make_desc(slow[0], stim.random_range(64, 1500)), 0, 0);
    end
    wait_drained(20000);
    for (int i = 0; i < 6; i++) begin
      stim.read_meter(int'(slow[i].meter));
    end

    // Fill the window of every other partition from one sub-bank, each sub-bank once over the run
    for (int partition = 1; partition < 4; partition++) begin
      slow_meters.delete();
      for (int i = 0; i < 30; i++) begin
        slow_meters.push_back(stim.new_meter(partition, (partition == 1) ? 2 : (partition == 2) ? 0 : 3));
      end
      cold_flows.delete();
      stim.world_tenant_rules(130 + partition, 5'b00000, 20 * partition, slow_meters, {2, 1}, slow_meters[0], 1);
      slow = cold_flows;
      stim.world_write();
      stim.write_flow_meters(1000, 2000);
      wait_ops();
      stalls = stall_edges;
      for (int k = 0; k < 600; k++) begin
        stim.offer(stim.make_desc(slow[k % slow.size()], stim.random_range(64, 1500)), 0, 0);
      end
      wait_drained(20000);
      $display("NOTE partition %0d, one sub-bank: %0d flows, desc_ready low for %0d offers", partition, slow.size(),
               stall_edges - stalls);
      for (int i = 0; i < 4; i++) begin
        stim.read_meter(int'(slow[i].meter));
      end
    end

    // Hold one meter in the lowest window entry, hit every fourth cycle, while seventeen misses fill the rest of the
    // window. One tick per cycle, a high rate and huge bursts make a wrong elapsed time show in the meter read after.
    stim.write_config(4'd0, 4'd2, 4'b0001);
    stim.write_flow_meters(1000, 2000);
    stim.write_profile(5, 500, 700, 1000000, 1040000);
    for (int partition = 0; partition < 4; partition++) begin
      slow_meters.delete();
      for (int i = 0; i < 18; i++) begin
        slow_meters.push_back(stim.new_meter(partition, partition));
      end
      cold_flows.delete();
      stim.world_tenant_rules(150 + partition, 5'b00000, 230 + 10 * partition, slow_meters, {5}, slow_meters[0], 5);
      slow = cold_flows;
      if (slow.size() < 18) fail($sformatf("bench setup: %0d of 18 rules placed", slow.size()));
      stim.world_write();
      for (int i = 17; i >= 0; i--) begin
        stim.write_meter(int'(slow[i].meter), 0, 0);
      end
      wait_ops();
      wait_drained(20000);

      // Lead in on another partition, so that no age-clamp visit holds an entry of this one
      lead = stim.find_flow(fast, (partition == 1) ? 2 : 1);
      if (lead < 0) fail("bench setup: no flow to lead in with");
      repeat (12) begin
        stim.offer(stim.make_desc(fast[lead], stim.random_range(64, 1500)), 0, 0);
      end
      for (int position = 0; position < 28; position++) begin
        stim.offer(stim.make_desc(slow[(position % 4 == 0) ? 0 : 1 + (position - position / 4 - 1) % 17],
                                  stim.random_range(500, 1500)), 0, 0);
      end
      wait_drained(20000);
      stim.read_meter(int'(slow[0].meter));
      stim.read_meter(int'(slow[16].meter));
    end
  endtask

  // A slow partition holds the oldest tickets while the others complete
  task automatic test_rob_full();
    int slow_meters [$];
    int fast_meters [$];
    flow_t slow [$];
    flow_t fast [$];
    int next_slow;
    bring_up();
    stim.write_config(4'd4, 4'd2, 4'b0011);
    stim.world_clear(4'd2);
    for (int i = 0; i < 60; i++) begin
      slow_meters.push_back(stim.new_meter(0, 2));
    end
    for (int i = 0; i < 9; i++) begin
      fast_meters.push_back(stim.new_meter(1 + i % 3, -1));
    end
    stim.world_tenant_rules(11, 5'b00000, 50, slow_meters[0:29], {1, 2, 3}, stim.new_meter(0, 2), 1);
    stim.world_tenant_rules(12, 5'b00001, 150, slow_meters[30:59], {2, 3, 1}, stim.new_meter(0, 2), 2);
    slow = cold_flows;
    cold_flows.delete();
    stim.world_tenant_rules(600, 5'b00010, 250, fast_meters, {3, 1, 2}, stim.new_meter(3, -1), 2);
    fast = cold_flows;
    cold_flows = slow;
    hot_flows = fast;
    stim.world_write();
    stim.standard_profiles();
    stim.write_flow_meters(1000, 2000);
    next_slow = 0;

    // One slow miss among three fast hits
    for (int k = 0; k < 200; k++) begin
      stim.offer(stim.make_desc(slow[next_slow % slow.size()], stim.random_range(64, 1500)), 0, 0);
      next_slow++;
      repeat (3) stim.offer(stim.make_desc(fast[stim.random_below(fast.size())], stim.random_range(64, 1500)), 0, 0);
    end
    wait_drained(20000);
    $display("NOTE mixed: most in flight %0d, stalled offers %0d", max_outstanding, stall_edges);

    // Runs of slow misses longer than any window depth, then fast hits
    for (int k = 0; k < 8; k++) begin
      repeat (64) begin
        stim.offer(stim.make_desc(slow[next_slow % slow.size()], stim.random_range(64, 1500)), 0, 0);
        next_slow++;
      end
      repeat (32) stim.offer(stim.make_desc(fast[stim.random_below(fast.size())], stim.random_range(64, 1500)), 0, 0);
    end
    wait_drained(20000);
    $display("NOTE runs: most in flight %0d, stalled offers %0d", max_outstanding, stall_edges);
    if (stall_edges == 0) fail("desc_ready never dropped behind the slow partition");
    for (int i = 0; i < 4; i++) begin
      stim.read_meter(int'(slow[i].meter));
      stim.read_meter(int'(fast[i].meter));
    end
  endtask

  // Meters idle for many ticks, with the age-clamp walker running
  localparam int CLAMP_AGE = 1 << 23;
  localparam int CLAMP_SLACK = 16;
  localparam int CLAMP_NEWEST = CLAMP_AGE + CLAMP_AGE / 2 + CLAMP_SLACK;
  localparam longint CLAMP_WALK_LIMIT = 8 * 4096;

  task automatic test_long_idle();
    int meters [$];
    int clamp_meters [$];
    logic [23:0] written_tick [4096];
    logic [3:0] partitions_seen;
    longint jump_edge;
    int last_age;
    watchdog_edges = 400000;
    bring_up();
    stim.world_clear(4'd0);
    meters = {stim.new_meter(0, 0), stim.new_meter(1, 1), stim.new_meter(2, 2), stim.new_meter(3, 3), stim.new_meter(0, 3), stim.new_meter(1, 0)};
    stim.world_tenant_rules(9, 5'b00000, 300, meters, {1, 2, 3}, stim.new_meter(2, 1), 1);
    cold_flows.push_back(stim.world_miss(9));
    stim.write_config(4'd0, 4'd0, 4'b0011);
    stim.world_write();
    stim.write_profile(1, 1, 1, 1048575, 1048575);
    stim.write_profile(2, 0, 1, 1000, 1048575);
    stim.write_profile(3, 3, 5, 500000, 900000);
    stim.write_flow_meters(0, 0);
    stim.push_flows(60, 2);
    wait_drained(20000);
    $display("NOTE idle for 24000 ticks");
    wait_cycles(24000);
    foreach (cold_flows[i]) begin
      stim.offer(stim.make_desc(cold_flows[i], stim.random_range(50, 200)), 0, 0);
    end
    wait_drained(20000);
    stim.read_flow_meters();
    stim.push_flows(200, 1);
    wait_drained(20000);
    stim.read_flow_meters();

    // Cross ticks 2^17 and 2^18 with every meter written empty, so that every high tick bit counts in the elapsed time
    for (int bit_index = 17; bit_index <= 18; bit_index++) begin
      $display("NOTE idle up to tick %0d", (1 << bit_index) - 200);
      wait_cycles(int'(longint'((1 << bit_index) - 200) - cycle_index));
      stim.write_flow_meters(0, 0);
      stim.push_flows(300, 3);
      wait_drained(20000);
      stim.read_flow_meters();
    end

    // The age clamp in every partition. Each meter is written at TICK_SHIFT 0, about 2^18 ticks after reset, and the
    // CONFIG write to TICK_SHIFT 8 then moves the tick back to about 2^10, so every meter's age (tick - last) mod 2^24
    // jumps to about 2^24 - 2^18, past the clamp at 2^23. While the block is idle the walker sends a visit in every
    // cycle in which the next meter's partition has a window credit, one meter after another, so each visit must
    // write tick - 2^23 as the meter's last tick (specification, section Age clamp) and leave Tc and Tp as written.
    // A METER_RD then returns a last tick between 2^23 + 2^22 and 2^23 ticks before its own OP_TICK, give or take a
    // few ticks (interface, section Where requests meet), where the tick as written is about 2^24 - 2^18 ticks
    // before it.
    clamp_meters.delete();
    foreach (hot_flows[i]) clamp_meters.push_back(int'(hot_flows[i].meter));
    foreach (cold_flows[i]) clamp_meters.push_back(int'(cold_flows[i].meter));
    clamp_meters = clamp_meters.unique();
    partitions_seen = '0;
    foreach (clamp_meters[i]) begin
      stim.write_meter(clamp_meters[i], 1000 + clamp_meters[i], 2000 + clamp_meters[i]);
      wait_ops();
      written_tick[clamp_meters[i]] = last_op_tick;
      partitions_seen[clamp_meters[i] % 4] = 1'b1;
    end
    if (partitions_seen !== 4'b1111) fail($sformatf("bench setup: clamp meters cover partitions %04b", partitions_seen));
    stim.write_config(4'd8, 4'd0, 4'b0011);
    wait_ops();
    jump_edge = edge_count;
    $display("NOTE tick moved from %0d to about %0d by TICK_SHIFT 8", last_op_tick, jump_edge >> 8);

    // At one visit a cycle the walk of 4,096 meters takes about 4,096 cycles. Every meter must be clamped well
    // inside eight walks' time; its tick as written is accepted until then.
    while (clamp_meters.size() > 0) begin
      if (edge_count - jump_edge > CLAMP_WALK_LIMIT) begin
        fail($sformatf("%0d meters, first %0d, not clamped %0d cycles after the tick jump", clamp_meters.size(),
                       clamp_meters[0], CLAMP_WALK_LIMIT));
        break;
      end
      wait_cycles(4096);
      for (int i = clamp_meters.size() - 1; i >= 0; i--) begin
        stim.read_meter(clamp_meters[i]);
        wait_ops();
        last_age = int'(24'(last_op_tick - last_result[87:64]));
        if (last_result[19:0] !== 20'(1000 + clamp_meters[i]) || last_result[51:32] !== 20'(2000 + clamp_meters[i])) begin
          fail($sformatf("METER_RD %0d after the tick jump returned Tc %0d Tp %0d, written %0d %0d", clamp_meters[i],
                         last_result[19:0], last_result[51:32], 1000 + clamp_meters[i], 2000 + clamp_meters[i]));
        end
        if (last_result[87:64] === written_tick[clamp_meters[i]]) begin
          if (last_age <= CLAMP_NEWEST) begin
            fail($sformatf("bench setup: meter %0d only %0d ticks old after the tick jump", clamp_meters[i], last_age));
          end
        end else if (last_age >= CLAMP_AGE - CLAMP_SLACK && last_age <= CLAMP_NEWEST) begin
          $display("NOTE meter %0d (partition %0d) clamped, last tick %0d at OP_TICK %0d, %0d cycles after the jump",
                   clamp_meters[i], clamp_meters[i] % 4, last_result[87:64], last_op_tick, edge_count - jump_edge);
          clamp_meters.delete(i);
        end else begin
          fail($sformatf("METER_RD %0d after the tick jump returned last tick %0d, %0d ticks before OP_TICK %0d; written %0d",
                         clamp_meters[i], last_result[87:64], last_age, last_op_tick, written_tick[clamp_meters[i]]));
        end
      end
    end
  endtask

  // Both resets released together at power-up
  task automatic test_powerup();
    logic [31:0] id;
    logic [1:0] read_resp;
    logic [1:0] write_resp;
    bit read_ok;
    bit write_ok;
    int meters [$];
    wait_cycles(24);

    // Read and write in the first AXI cycle after release, before any table is written
    release_resets();
    fork
      axi_read(REG_ID, id, read_resp, read_ok);
      axi_write(REG_STAGE0, 32'h5A5A1234, 4'hF, write_resp, write_ok);
    join
    if (!read_ok || read_resp !== OKAY || id !== ID_VALUE) begin
      fail($sformatf("first read after power-up: resp %0d data %08h", read_resp, id));
    end
    if (!write_ok || write_resp !== OKAY) fail($sformatf("first write after power-up: resp %0d", write_resp));
    expect_register(REG_STAGE0, '1, 32'h5A5A1234);
    stage_shadow[0] = 32'h5A5A1234;
    stage_known[0] = 1'b1;
    wait_ready();
    expect_register(REG_STATUS, '1, 32'h2);
    expect_register(REG_CONFIG, '1, 32'h0908);

    // Then a short run on written tables
    stim.write_config(4'd3, 4'd1, 4'b0011);
    stim.world_clear(4'd1);
    for (int i = 0; i < 8; i++) begin
      meters.push_back(stim.new_meter(i % 4, -1));
    end
    stim.world_tenant_rules(64, 5'b00000, 80, meters, {1, 2, 3, 4}, stim.new_meter(1, -1), 3);
    cold_flows.push_back(stim.world_miss(64));
    stim.world_write();
    stim.standard_profiles();
    stim.write_flow_meters(800, 1600);
    stim.push_flows(300, 1);
    wait_drained(20000);
    stim.read_flow_meters();
  endtask

  // Command write seen accepted after a marker edge
  task automatic wait_command_accepted(input longint after_edge);
    longint start;
    start = edge_count;
    while (!(write_handshake_edge > after_edge && write_handshake_address == REG_COMMAND)) begin
      @(posedge clk);
      #(reset_offset);
      if (edge_count - start > 5000) fail("COMMAND write not accepted");
    end
  endtask

  task automatic wait_busy(input string what);
    logic [31:0] status;
    bit busy_seen;
    busy_seen = 1'b0;
    for (int k = 0; k < 4 && !busy_seen; k++) begin
      read_register(REG_STATUS, status, OKAY);
      busy_seen = status[0];
    end
    if (!busy_seen) fail($sformatf("STATUS.BUSY not seen while %s was in the core", what));
  endtask

  // Core reset alone in mid-traffic with a command in flight
  task automatic test_core_reset();
    int meters [$];
    logic [31:0] id;
    logic [1:0] resp;
    logic [1:0] op_resp;
    bit done;
    bit op_ok;
    longint pending;
    longint marker;
    bring_up();
    stim.write_config(4'd4, 4'd1, 4'b0011);
    stim.world_clear(4'd1);
    for (int i = 0; i < 10; i++) begin
      meters.push_back(stim.new_meter(i % 4, -1));
    end
    stim.world_tenant_rules(21, 5'b00000, 30, meters[0:4], {1, 2, 3}, stim.new_meter(0, -1), 1);
    stim.world_tenant_rules(400, 5'b00100, 150, meters[5:9], {2, 3, 4}, stim.new_meter(3, -1), 2);
    cold_flows.push_back(stim.world_miss(21));
    cold_flows.push_back(stim.world_miss(400));
    stim.world_write();
    stim.standard_profiles();
    stim.write_flow_meters(1500, 3000);
    stim.write_tenant(901, 32'h0);

    // Reset with the command in the core, just after it was accepted, and with none
    for (int round = 0; round < 3; round++) begin
      start_traffic();
      wait_cycles(200);
      if (round < 2) begin
        // Keep a write in flight to a tenant that carries no traffic
        wait_ops();
        marker = edge_count;
        pending = stim.start_operation(OP_TENANT_WR, 901, {96'd0, 32'h12345678 + 32'(round)}, 4'hF, 1'b0);
        wait_command_accepted(marker);
        if (round == 0) wait_busy("a tenant write");
      end
      core_reset_pulse(12, round == 0);
      axi_read(REG_ID, id, resp, done);
      if (!done || resp !== OKAY || id !== ID_VALUE) fail($sformatf("first read after core reset: %08h", id));
      if (round == 0) begin
        wait_operation(pending, op_resp, op_ok);
        if (!op_ok || op_resp !== SLVERR) fail($sformatf("command in the core over a core reset answered %0d", op_resp));
      end
      if (round == 1) begin
        wait_operation(pending, op_resp, op_ok);
        $display("NOTE command accepted just before the core reset answered %s", stim.resp_name(op_resp));
      end
      wait_ready();
      expect_register(REG_CONFIG, '1, 32'h0908);
      wait_drained(20000);

      // Software restores configuration, the tenant and the meters
      stim.write_config(4'd4, 4'd1, 4'b0011);
      stim.write_tenant(901, 32'h0);
      stim.write_flow_meters(1500, 3000);
      start_traffic();
      wait_cycles(300);
      stim.read_meter(int'(cold_flows[0].meter));
      wait_ops();
      stop_traffic();
    end
    stim.read_flow_meters();
  endtask

  // Hold every response and read STATUS until the command in flight shows in the core. The R of the last read
  // stays pending. The command's B is not held, because BREADY is already high from the write's transfer, so a
  // caller that needs the B outstanding must check that it has not come. Call it only when every earlier operation
  // has left the core, because STATUS.BUSY does not say which operation it is.
  task automatic hold_until_in_core(input longint id, output longint held);
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    bit busy;
    busy = 1'b0;
    hold_responses = 1'b1;
    for (int k = 0; k < 8 && !busy; k++) begin
      held = axi_read_issue(REG_STATUS);
      do begin
        @(posedge clk);
      end while (!(axi_phase === 1'b1 && r_expected && s_axi_rvalid === 1'b1));
      busy = s_axi_rdata[0] === 1'b1;
      if (!busy) begin
        hold_responses = 1'b0;
        axi_read_wait(held, data, resp, done);
        hold_responses = 1'b1;
      end
    end
    if (!busy) fail("bench setup: the command was never seen in the core");
    op_in_core = id;
  endtask

  // Poll STATUS until no operation is in the core
  task automatic wait_core_idle(input string what);
    logic [31:0] status;
    longint start;
    int busy_reads;
    start = edge_count;
    busy_reads = 0;
    do begin
      read_register(REG_STATUS, status, OKAY);
      if (status[0] === 1'b1) busy_reads++;
      if (edge_count - start > 3000) fail($sformatf("STATUS.BUSY still set 3000 cycles after %s", what));
    end while (status[0] !== 1'b0);
    $display("NOTE STATUS.BUSY read %0d times after %s", busy_reads, what);
  endtask

  task automatic expect_cut_off(input longint id, input string what);
    logic [1:0] resp;
    bit done;
    wait_operation(id, resp, done);
    if (done) fail($sformatf("%s cut off by the AXI reset still got its B (response %0d)", what, resp));
  endtask

  task automatic expect_done(input longint id, input string what);
    logic [1:0] resp;
    bit done;
    wait_operation(id, resp, done);
    if (!done || resp !== OKAY) fail($sformatf("%s: done %0d, response %0d", what, done, resp));
  endtask

  // AXI reset alone, with a command in the core, its B and an R pending, twice in a row
  task automatic test_axi_reset();
    int meters [$];
    logic [31:0] entry;
    logic [31:0] id;
    logic [31:0] value;
    logic [127:0] result_before;
    logic [15:0] address;
    logic [1:0] resp;
    logic [1:0] want;
    bit done;
    bit taken;
    longint first;
    longint second;
    longint held;
    longint id_read;
    longint write;
    longint marker;
    int spare_tenants [8];
    int spare_meter;
    bring_up();
    stim.write_config(4'd4, 4'd1, 4'b0011);
    stim.world_clear(4'd1);
    for (int i = 0; i < 8; i++) begin
      meters.push_back(stim.new_meter(i % 4, -1));
    end
    stim.world_tenant_rules(31, 5'b00000, 40, meters[0:3], {1, 2}, stim.new_meter(1, -1), 3);
    stim.world_tenant_rules(250, 5'b00000, 260, meters[4:7], {3, 4}, stim.new_meter(2, -1), 4);
    cold_flows.push_back(stim.world_miss(31));
    cold_flows.push_back(stim.world_miss(250));
    stim.world_write();
    stim.standard_profiles();
    stim.write_profile(9, 11, 22, 333, 444);
    stim.write_flow_meters(1500, 3000);

    // Spare tenants in every tenant macro, which no traffic uses
    for (int i = 0; i < 8; i++) begin
      spare_tenants[i] = 100 + 256 * (i % 4) + i / 4;
      stim.write_tenant(spare_tenants[i], 32'(stim.random64()));
    end
    spare_meter = stim.new_meter(-1, -1);
    stim.write_meter(spare_meter, 10, 20);
    start_traffic();
    wait_cycles(100);

    // Round 0 samples axi_rst_n low at an AXI edge, round 1 at the clk edge just after one
    for (int round = 0; round < 2; round++) begin
      wait_ops();
      for (int k = 0; k < 4; k++) begin
        read_register(REG_RESULT0 + 16'(4 * k), value, OKAY);
        result_before[32*k +: 32] = value;
      end

      // A table write in the core, with new accesses queued to start at the reset edge
      marker = edge_count;
      if (round == 0) begin
        entry = ~u_scoreboard.model.tenant_table[spare_tenants[3]];
        first = stim.start_operation(OP_TENANT_WR, spare_tenants[3], {96'd0, entry}, 4'hF, 1'b1);
        address = REG_STAGE0;
        want = OKAY;
      end else begin
        first = stim.start_operation(OP_PROFILE_WR, 9, {12'd0, 20'd4321, 12'd0, 20'd1234, 10'd0, 22'd567, 10'd0, 22'd89},
                                     4'hF, 1'b1);
        address = 16'h0024;
        want = SLVERR;
      end
      value = 32'(stim.random64());
      wait_command_accepted(marker);
      hold_until_in_core(first, held);
      id_read = axi_read_issue(REG_ID);
      write = axi_write_issue(address, value, 4'hF);
      axi_reset_pulse(round == 0);
      hold_responses = 1'b0;

      // The held R is dropped, and the new accesses get their own responses
      axi_read_wait(held, id, resp, done);
      if (done) fail("R held over the AXI reset was still transferred");
      axi_read_wait(id_read, id, resp, done);
      if (!done || resp !== OKAY || id !== ID_VALUE) begin
        fail($sformatf("ID read issued at the AXI reset: done %0d, response %0d, data %08h", done, resp, id));
      end
      axi_write_wait(write, resp, done, taken);
      if (!done || resp !== want) begin
        fail($sformatf("write to %04h issued at the AXI reset: done %0d, response %0d, expected %0d", address, done,
                       resp, want));
      end
      if (address == REG_STAGE0) stage_shadow[0] = value;
      expect_cut_off(first, "table write");

      // COMMAND is cleared, STAGE and RESULT keep their values, the write completes in the core
      expect_register(REG_COMMAND, '1, 32'd0);
      for (int k = 0; k < 4; k++) begin
        if (stage_known[k]) expect_register(REG_STAGE0 + 16'(4 * k), '1, stage_shadow[k]);
      end
      wait_core_idle("the AXI reset");
      for (int k = 0; k < 4; k++) begin
        expect_register(REG_RESULT0 + 16'(4 * k), '1, result_before[32*k +: 32]);
      end
      if (round == 0) begin
        stim.read_table(OP_TENANT_RD, spare_tenants[3]);
      end else begin
        stim.read_table(OP_PROFILE_RD, 9);
      end
      wait_ops();

      // Second reset: a read in the core, and new accesses issued just after the release
      marker = edge_count;
      if (round == 0) begin
        second = stim.start_operation(OP_TENANT_RD, spare_tenants[2], '0, 4'hF, 1'b1);
      end else begin
        second = stim.start_operation(OP_METER_RD, int'(cold_flows[0].meter), '0, 4'hF, 1'b1);
      end
      wait_command_accepted(marker);
      hold_until_in_core(second, held);
      axi_reset_pulse(round != 0);
      hold_responses = 1'b0;
      @(axi_released);
      id_read = axi_read_issue(REG_ID);
      if (round == 0) begin
        first = stim.start_operation(OP_TENANT_RD, spare_tenants[2], '0, 4'hF, 1'b0);
      end else begin
        first = stim.start_operation(OP_METER_RD, int'(cold_flows[0].meter), '0, 4'hF, 1'b0);
      end
      axi_read_wait(id_read, id, resp, done);
      if (!done || resp !== OKAY || id !== ID_VALUE) begin
        fail($sformatf("ID read issued at the release: done %0d, response %0d, data %08h", done, resp, id));
      end
      axi_read_wait(held, id, resp, done);
      if (done) fail("R held over the second AXI reset was still transferred");
      expect_cut_off(second, "read");
      expect_done(first, "command issued at the release");

      // Third reset: nothing completes at the reset edge itself, so the write offered there leaves STAGE2 alone
      wait_ops();
      axi_reset_pulse(round != 0, 1'b0, 1'b1);
      axi_write_wait(edge_write, resp, done, taken);
      if (done || taken) fail($sformatf("write offered at the AXI reset edge: done %0d, taken %0d", done, taken));
      axi_read_wait(edge_read, id, resp, done);
      if (done) fail("read offered at the AXI reset edge was still answered");
      expect_register(REG_STAGE0 + 16'd8, '1, stage_shadow[2]);
    end

    // Two resets, the second sampled before the first one's release, over a meter write
    wait_ops();
    marker = edge_count;
    first = stim.start_operation(OP_METER_WR, spare_meter, {64'd0, 12'd0, 20'd777, 12'd0, 20'd555}, 4'hF, 1'b1);
    wait_command_accepted(marker);
    hold_until_in_core(first, held);
    id_read = axi_read_issue(REG_ID);
    axi_reset_pulse(1'b1);
    axi_reset_pulse(1'b0, 1'b1);
    hold_responses = 1'b0;
    axi_read_wait(held, id, resp, done);
    if (done) fail("R held over two AXI resets was still transferred");
    axi_read_wait(id_read, id, resp, done);
    if (done) fail("read issued between two AXI resets was still transferred");
    expect_cut_off(first, "meter write");

    // The meter is unknown until written again
    stim.write_meter(spare_meter, 30, 40);
    stim.read_meter(spare_meter);
    wait_ops();
    stop_traffic();
    stim.read_flow_meters();
    for (int i = 0; i < 8; i++) begin
      stim.read_table(OP_TENANT_RD, spare_tenants[i]);
    end
    stim.read_table(OP_PROFILE_RD, 9);
  endtask

  // Second review cases and register map details
  task automatic test_review_cases();
    int read_meters [4];
    flow_t flows [$];
    flow_t probe;
    flow_t zero_flow;
    flow_t priority_flow;
    logic [113:0] key;
    logic [13:0] sig;
    int buckets [2];
    int wide [2];
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] slot_before;
    logic [31:0] tick_before;
    logic [127:0] result_before;
    logic [1:0] resp;
    bit done;
    bit busy_seen;
    longint pending;
    longint marker;
    longint offset;
    bring_up();

    // Register map after reset
    expect_register(16'h0003, '1, ID_VALUE);
    expect_register(REG_STATUS, '1, 32'h2);
    expect_register(REG_CONFIG, '1, 32'h0908);
    for (int k = 0; k < 4; k++) begin
      write_register(REG_STAGE0 + 16'(4 * k), 32'h11223344 + 32'(k), 4'hF, OKAY);
    end
    write_register(REG_STAGE0 + 16'd4, 32'hAABBCCDD, 4'b0101, OKAY);
    expect_register(REG_STAGE0 + 16'd4, '1, 32'h11BB33DD);
    write_register(REG_STAGE0 + 16'd8, 32'hAABBCCDD, 4'b1000, OKAY);
    expect_register(REG_STAGE0 + 16'd8, '1, 32'hAA223346);

    // Unmapped addresses get SLVERR, read 0 and change nothing
    for (int i = 0; i < 5; i++) begin
      address = (i == 0) ? 16'h0024 : (i == 1) ? 16'h002C : (i == 2) ? 16'h0040 : (i == 3) ? 16'h0104 : 16'hFFFC;
      write_register(address, 32'hDEADBEEF, 4'hF, SLVERR);
      read_register(address, value, SLVERR);
      if (value !== 32'd0) fail($sformatf("unmapped address %04h reads %08h", address, value));
    end
    expect_register(REG_STAGE0, '1, 32'h11223344);
    expect_register(REG_STAGE0 + 16'd4, '1, 32'h11BB33DD);
    expect_register(REG_STAGE0 + 16'd8, '1, 32'hAA223346);
    expect_register(REG_STAGE0 + 16'd12, '1, 32'h11223347);
    expect_register(REG_CONFIG, '1, 32'h0908);
    stage_shadow = {32'h11223344, 32'h11BB33DD, 32'hAA223346, 32'h11223347};
    stage_known = {1'b1, 1'b1, 1'b1, 1'b1};

    // Unknown opcodes get SLVERR at once and launch nothing
    read_register(REG_OP_SLOT, slot_before, OKAY);
    for (int i = 0; i < 4; i++) begin
      value = {4'hA, 12'd5 + 12'(i), 12'hFFF, 4'((i == 0) ? 0 : (i == 1) ? 9 : (i == 2) ? 10 : 15)};
      write_register(REG_COMMAND, value, 4'hF, SLVERR);
      expect_register(REG_COMMAND, '1, value & 32'h0FFF000F);
    end
    expect_register(REG_OP_SLOT, '1, slot_before);
    expect_register(REG_STATUS, '1, 32'h2);

    // Tables for the lookup cases
    stim.write_config(4'd0, 4'd2, 4'b0011);
    stim.world_clear(4'd2);
    for (int i = 0; i < 4; i++) begin
      read_meters[i] = stim.new_meter((i + 1) % 4, -1);
    end
    stim.world_tenant_rules(77, 5'b00000, 5, {read_meters[0], read_meters[1], read_meters[2], read_meters[3]}, {5},
                            stim.new_meter(0, -1), 5);
    flows = cold_flows;

    // Signature of zero is stored as one
    stim.world_tenant(78, 5'b00000, 40, stim.new_meter(1, -1), 5);
    do begin
      zero_flow = {10'd78, stim.random_tuple(), 12'd0, 6'd5, 1'b1};
      key = u_scoreboard.model.make_key(10'd78, zero_flow.tuple, 5'b00000);
    end while (u_scoreboard.model.crc14(key, 14'h0805) != 14'd0);
    stim.flow_buckets(78, zero_flow.tuple, buckets[0], buckets[1], sig);
    zero_flow.meter = 12'(stim.new_meter(2, -1));
    image_bucket[buckets[1]][64 +: 32] = {6'd5, zero_flow.meter, 14'd1};
    $display("NOTE tuple %026h has a zero signature", zero_flow.tuple);

    // First match across ways and halves
    stim.world_tenant(79, 5'b01010, 60, stim.new_meter(3, -1), 5);
    priority_flow = {10'd79, stim.random_tuple(), 12'd0, 6'd5, 1'b1};
    stim.flow_buckets(79, priority_flow.tuple, buckets[0], buckets[1], sig);
    image_bucket[buckets[0]][32 +: 32] = {6'd5, 12'(stim.new_meter(0, -1)), sig};
    image_bucket[buckets[0]][96 +: 32] = {6'd4, 12'(stim.new_meter(1, -1)), sig};
    image_bucket[buckets[1]][0 +: 32] = {6'd3, 12'(stim.new_meter(2, -1)), sig};

    // Region that wraps past bucket 511
    stim.world_tenant_rules(80, 5'b10000, 510, {stim.new_meter(0, -1), stim.new_meter(1, -1), stim.new_meter(2, -1),
                                                stim.new_meter(3, -1), stim.new_meter(0, -1), stim.new_meter(1, -1)},
                            {5, 4}, stim.new_meter(2, -1), 5);

    // Place a rule that only a REGION_LOG2 of 9 reaches
    do begin
      probe = {10'd77, stim.random_tuple(), 12'd0, 6'd4, 1'b1};
      stim.flow_buckets(77, probe.tuple, buckets[0], buckets[1], sig);
      key = u_scoreboard.model.make_key(10'd77, probe.tuple, 5'b00000);
      u_scoreboard.model.bucket_numbers(key, 9'd5, 4'd9, wide[0], wide[1]);
    end while (wide[0] == buckets[0] || stim.bucket_has(wide[0], sig));
    probe.meter = 12'(stim.new_meter(3, -1));
    image_bucket_used[wide[0]] = 1'b1;
    image_bucket_used[wide[1]] = 1'b1;
    if (!stim.place_way(wide[0], {6'd4, probe.meter, sig})) fail("bench setup: no free way for the wide probe");
    stim.world_write();
    stim.write_profile(0, 0, 0, 0, 0);
    stim.write_profile(3, 30, 50, 6000, 9000);
    stim.write_profile(4, 20, 40, 5000, 8000);

    // Bits outside the fields of STAGE and of the index are ignored
    stim.queue_operation(OP_PROFILE_WR, 5 | (42 << 6), {12'hABC, 20'd200000, 12'h123, 20'd100000, 10'h3FF, 22'd20,
                                                        10'h155, 22'd10});
    for (int i = 0; i < 4096; i++) begin
      if (meter_used[i]) stim.queue_operation(OP_METER_WR, i, {32'(stim.random64()), 32'(stim.random64()), 12'hFED,
                                                               20'd1000, 12'h987, 20'd500});
    end
    stim.read_table(OP_TENANT_RD, 77 | (3 << 10));
    stim.read_table(OP_BUCKET_RD, wide[0] | (2 << 10));
    stim.read_table(OP_PROFILE_RD, 5 | (21 << 6));

    // Lookup cases, with lengths at both ends
    foreach (cold_flows[i]) begin
      stim.offer(stim.make_desc(cold_flows[i], (i % 3 == 0) ? 0 : (i % 3 == 1) ? 16383 : 300), 0, 0);
    end
    stim.offer(stim.make_desc(zero_flow, 200), 0, 0);
    for (int way = 0; way < 3; way++) begin
      stim.offer(stim.make_desc(priority_flow, 200), 0, 0);
      wait_drained(20000);
      stim.flow_buckets(79, priority_flow.tuple, buckets[0], buckets[1], sig);
      if (way == 0) image_bucket[buckets[0]][32 +: 32] = '0;
      if (way == 1) image_bucket[buckets[0]][96 +: 32] = '0;
      if (way == 2) image_bucket[buckets[1]][0 +: 32] = '0;
      stim.write_bucket((way < 2) ? buckets[0] : buckets[1], image_bucket[(way < 2) ? buckets[0] : buckets[1]]);
    end
    stim.offer(stim.make_desc(priority_flow, 200), 0, 0);
    wait_drained(20000);

    // REGION_LOG2 above 9 reads back as written and acts as 9
    stim.write_config(4'd0, 4'd12, 4'b0010);
    wait_ops();
    expect_register(REG_CONFIG, '1, 32'h0C00);
    stim.offer(stim.make_desc(probe, 100), 0, 0);
    wait_drained(20000);
    stim.write_config(4'd0, 4'd2, 4'b0010);
    stim.offer(stim.make_desc(probe, 100), 0, 0);
    wait_drained(20000);

    // Check that a write keeps RESULT and that COMMAND reads back
    stim.read_table(OP_TENANT_RD, 77);
    wait_ops();
    result_before = last_result;
    stim.write_tenant(81, 32'h00ABCDEF);
    wait_ops();
    for (int k = 0; k < 4; k++) begin
      expect_register(REG_RESULT0 + 16'(4 * k), '1, result_before[32*k +: 32]);
    end
    expect_register(REG_COMMAND, '1, {4'd0, 12'd81, 12'd0, 4'd1});

    // Writes to read-only registers get OKAY and change nothing
    read_register(REG_OP_TICK, tick_before, OKAY);
    read_register(REG_OP_SLOT, slot_before, OKAY);
    for (int i = 0; i < 8; i++) begin
      address = (i < 4) ? 16'(4 * i) : (i == 4) ? REG_OP_TICK : REG_RESULT0 + 16'(4 * (i - 5));
      if (address == REG_CONFIG) continue;
      write_register(address, 32'h5A5A5A5A, 4'hF, OKAY);
    end
    expect_register(REG_ID, '1, ID_VALUE);
    expect_register(REG_STATUS, '1, 32'h2);
    expect_register(REG_OP_SLOT, '1, slot_before);
    expect_register(REG_OP_TICK, '1, tick_before);
    for (int k = 0; k < 3; k++) begin
      expect_register(REG_RESULT0 + 16'(4 * k), '1, result_before[32*k +: 32]);
    end

    // STATUS.BUSY while a command runs, reads answered meanwhile
    marker = edge_count;
    pending = stim.start_operation(OP_METER_RD, read_meters[0], '0, 4'hF, 1'b0);
    wait_command_accepted(marker);
    busy_seen = 1'b0;
    while (op_retired <= pending) begin
      read_register(REG_STATUS, value, OKAY);
      if (value[0] === 1'b1) busy_seen = 1'b1;
      if (value[1] !== 1'b1) fail("STATUS.READY low while running");
    end
    wait_operation(pending, resp, done);
    if (!done || resp !== OKAY) fail("meter read under STATUS polling failed");
    if (!busy_seen) fail("STATUS.BUSY never seen during a meter read");
    expect_register(REG_STATUS, '1, 32'h2);

    // Case 1: a meter read between two updates must not move the last tick
    offset = 0;
    for (int trial = 0; trial < 5; trial++) begin
      stim.write_meter(read_meters[trial % 4], 0, 0);
      wait_ops();
      wait_cycles(100);
      marker = edge_count;
      pending = stim.start_operation(OP_METER_RD, read_meters[trial % 4], '0, 4'hF, 1'b0);
      wait_command_accepted(marker);

      // Find where the slot lands in the first trial, then aim just behind it without waiting for the read
      if (trial > 0) begin
        stim.offer(stim.make_desc(flows[trial % 4], 500), 0, write_handshake_cycle + offset + longint'(trial));
        offer_queue[offer_queue.size() - 1].after_ops = 64'(op_retired);
      end
      wait_operation(pending, resp, done);
      if (!done || resp !== OKAY) fail("meter read of review case 1 failed");
      if (trial == 0) begin
        offset = longint'(last_op_tick) - write_handshake_cycle;
        $display("NOTE meter read slot lands %0d cycles after its COMMAND handshake", offset);
      end
      wait_drained(20000);
      if (trial > 0) begin
        $display("NOTE descriptor %0d ticks after the meter read", last_accept_cycle - longint'(last_op_tick));
      end
      stim.read_meter(read_meters[trial % 4]);
    end

    // Case 4: tables survive a core reset, meters are written again
    wait_drained(20000);
    core_reset_pulse(10, 1'b0);
    wait_ready();
    expect_register(REG_CONFIG, '1, 32'h0908);
    stim.read_table(OP_TENANT_RD, 77);
    stim.read_table(OP_BUCKET_RD, wide[0]);
    stim.read_table(OP_PROFILE_RD, 5);
    stim.write_config(4'd0, 4'd2, 4'b0011);
    for (int i = 0; i < 4096; i++) begin
      if (meter_used[i]) stim.write_meter(i, 300, 600);
    end
    stim.push_flows(100, 2);
    wait_drained(20000);
    foreach (read_meters[i]) begin
      stim.read_meter(read_meters[i]);
    end
  endtask

  // Window credits: bursts of misses from an idle partition
  localparam int WINDOW_DEPTH = mtr_pkg::METER_WINDOW_DEPTH;
  localparam int BURST_LENGTH = WINDOW_DEPTH + 6;
  localparam int LEAD_IN = 30;

  // Lead in with hits on another partition, which keeps the head ready and so stops visits, until the partition
  // under test has every credit back. Then every miss of the burst leaves on a credit of its own until they run out.
  task automatic credit_burst(input flow_t lead, input flow_t burst [$], input bit one_subbank,
                              input longint idle_latency, input string what);
    int first_late;
    wait_drained(20000);
    wait_cycles(40);
    burst_accept.delete();
    burst_latency.delete();
    burst_record = 1'b1;
    repeat (LEAD_IN) stim.offer(stim.make_desc(lead, stim.random_range(64, 1500)), 0, 0);
    foreach (burst[i]) stim.offer(stim.make_desc(burst[i], stim.random_range(64, 1500)), 0, 0);
    wait_drained(20000);
    burst_record = 1'b0;

    // Accepted back to back up to the first miss that must wait
    for (int i = 1; i <= LEAD_IN + WINDOW_DEPTH; i++) begin
      if (burst_accept[i] != burst_accept[i - 1] + 1) begin
        fail($sformatf("bench setup: %s: slot %0d accepted at n=%0d after n=%0d", what, i, burst_accept[i],
                       burst_accept[i - 1]));
      end
    end

    // The lead-in and the first WINDOW_DEPTH misses are not delayed
    for (int i = 0; i < LEAD_IN; i++) begin
      if (burst_latency[i] != idle_latency) begin
        fail($sformatf("%s: lead-in descriptor %0d took %0d cycles, not %0d", what, i, burst_latency[i], idle_latency));
      end
    end
    first_late = BURST_LENGTH;
    for (int i = BURST_LENGTH - 1; i >= 0; i--) begin
      if (burst_latency[LEAD_IN + i] != idle_latency) first_late = i;
    end
    $display("NOTE %s: first delayed miss %0d of %0d", what, first_late, BURST_LENGTH);
    if (first_late < WINDOW_DEPTH) begin
      fail($sformatf("%s: miss %0d of the burst took %0d cycles, not %0d, with %0d window credits", what, first_late,
                     burst_latency[LEAD_IN + first_late], idle_latency, WINDOW_DEPTH));
    end

    // On one sub-bank no entry is written back while the burst runs, so the next miss waits
    if (one_subbank && first_late != WINDOW_DEPTH) begin
      fail($sformatf("%s: miss %0d on one sub-bank was not delayed", what, WINDOW_DEPTH));
    end
  endtask

  // Bursts on one partition, whose flows hold BURST_LENGTH flows on each sub-bank from first_subbank up. With all
  // four sub-banks the mixed bursts run as well.
  task automatic credit_partition(input int partition, input int first_subbank, input flow_t flows [$],
                                  input flow_t lead, input longint idle_latency);
    flow_t burst [$];
    flow_t odd;
    int other;
    int subbanks;
    subbanks = flows.size() / BURST_LENGTH;

    // Every miss on one sub-bank, each sub-bank twice
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < subbanks; index++) begin
        burst = flows[index * BURST_LENGTH : index * BURST_LENGTH + BURST_LENGTH - 1];
        credit_burst(lead, burst, 1'b1, idle_latency, $sformatf("partition %0d, sub-bank %0d, round %0d", partition,
                                                               first_subbank + index, round));
        stim.read_meter(int'(burst[0].meter));
        stim.read_meter(int'(burst[BURST_LENGTH - 1].meter));
      end
    end
    if (subbanks < 4) return;

    // One miss on another sub-bank at each window position, whose write-back nothing holds
    for (int position = 0; position < WINDOW_DEPTH; position++) begin
      other = (position % 4 + 1 + (position / 4) % 3) % 4;
      odd = flows[other * BURST_LENGTH + position];
      burst = flows[(position % 4) * BURST_LENGTH : (position % 4) * BURST_LENGTH + BURST_LENGTH - 2];
      burst.insert(position, odd);
      credit_burst(lead, burst, 1'b0, idle_latency,
                   $sformatf("partition %0d, sub-bank %0d at position %0d", partition, other, position));
      stim.read_meter(int'(odd.meter));
    end

    // Sub-banks in turn, so that several write back in the same cycle once the burst ends
    burst.delete();
    for (int i = 0; i < BURST_LENGTH; i++) begin
      burst.push_back(flows[(i % 2) * BURST_LENGTH + i]);
    end
    credit_burst(lead, burst, 1'b0, idle_latency, $sformatf("partition %0d, sub-banks 0 and 1 in turn", partition));
    burst.delete();
    for (int i = 0; i < BURST_LENGTH; i++) begin
      burst.push_back(flows[(i % 4) * BURST_LENGTH + i]);
    end
    credit_burst(lead, burst, 1'b0, idle_latency, $sformatf("partition %0d, every sub-bank in turn", partition));
    credit_burst(lead, flows[0 : BURST_LENGTH - 1], 1'b1, idle_latency,
                 $sformatf("partition %0d, sub-bank 0 after the turns", partition));
  endtask

  task automatic test_window_credit();
    int meters [$];
    int first_subbank [4];
    int first_flow [5];
    flow_t all_flows [$];
    flow_t partition_flows [$];
    flow_t lead [4];
    flow_t burst [$];
    int tenant;
    longint latency;
    longint idle_latency;
    watchdog_edges = 200000;
    bring_up();
    stim.write_config(4'd4, 4'd3, 4'b0011);
    stim.world_clear(4'd3);

    // BURST_LENGTH meters on every sub-bank of partitions 0 and 1 and on one sub-bank of partitions 2 and 3, each
    // sub-bank in a tenant of its own. The first tenant of each partition also holds the meter to lead in with.
    first_subbank = '{0, 0, 2, 3};
    for (int partition = 0; partition < 4; partition++) begin
      first_flow[partition] = all_flows.size();
      for (int subbank = first_subbank[partition]; subbank < 4; subbank++) begin
        tenant = 200 + partition * 4 + subbank;
        meters.delete();
        for (int i = 0; i < BURST_LENGTH; i++) begin
          meters.push_back(stim.new_meter(partition, subbank));
        end
        cold_flows.delete();
        stim.world_tenant_rules(tenant, 5'b00000, 24 * (tenant - 200), meters, {1, 4},
                                stim.new_meter(partition, subbank), 1);
        if (cold_flows.size() != BURST_LENGTH) begin
          fail($sformatf("bench setup: %0d of %0d rules placed on partition %0d, sub-bank %0d", cold_flows.size(),
                         BURST_LENGTH, partition, subbank));
        end
        all_flows = {all_flows, cold_flows};
        if (subbank == first_subbank[partition] &&
            !stim.world_rule(tenant, stim.new_meter(partition, -1), 3, lead[partition])) begin
          fail($sformatf("bench setup: lead-in rule on partition %0d not placed", partition));
        end
      end
    end
    first_flow[4] = all_flows.size();
    stim.world_write();
    stim.standard_profiles();

    // Distinct buckets in every meter, so that an early write-back shows in the read after
    foreach (lead[partition]) stim.write_meter(int'(lead[partition].meter), 2000, 4000);
    foreach (all_flows[i]) begin
      stim.write_meter(int'(all_flows[i].meter), stim.random_range(0, 4000), stim.random_range(0, 8000));
    end
    wait_ops();

    // Latency of a lone descriptor, the same on every partition
    for (int partition = 0; partition < 4; partition++) begin
      wait_drained(20000);
      wait_cycles(48);
      stim.offer(stim.make_desc(all_flows[first_flow[partition]], 100), 0, 0);
      wait_drained(20000);
      latency = last_latency;
      $display("NOTE idle latency on partition %0d: %0d cycles", partition, latency);
      if (partition == 0) idle_latency = latency;
      else if (latency != idle_latency) begin
        fail($sformatf("lone descriptor on partition %0d took %0d cycles, on partition 0 %0d", partition, latency,
                       idle_latency));
      end
    end

    // Every partition in turn, led in on the next one
    for (int partition = 0; partition < 4; partition++) begin
      partition_flows = all_flows[first_flow[partition] : first_flow[partition + 1] - 1];
      credit_partition(partition, first_subbank[partition], partition_flows, lead[(partition + 1) % 4],
                       idle_latency);
    end
    cold_flows = all_flows;
    foreach (lead[partition]) cold_flows.push_back(lead[partition]);
    stim.read_flow_meters();

    // Core reset alone, then configuration and the meters of sub-bank 3 restored as software would
    wait_ops();
    wait_drained(20000);
    core_reset_pulse(12, 1'b0);
    wait_ready();
    wait_drained(20000);
    stim.write_config(4'd4, 4'd3, 4'b0011);
    cold_flows.delete();
    for (int partition = 0; partition < 4; partition++) begin
      cold_flows = {cold_flows, all_flows[first_flow[partition + 1] - BURST_LENGTH : first_flow[partition + 1] - 1]};
    end
    foreach (cold_flows[i]) begin
      stim.write_meter(int'(cold_flows[i].meter), stim.random_range(0, 4000), stim.random_range(0, 8000));
    end
    foreach (lead[partition]) begin
      stim.write_meter(int'(lead[partition].meter), 2000, 4000);
      cold_flows.push_back(lead[partition]);
    end

    // Every partition again, with every credit back after the reset
    for (int partition = 0; partition < 4; partition++) begin
      burst = cold_flows[partition * BURST_LENGTH : partition * BURST_LENGTH + BURST_LENGTH - 1];
      credit_burst(lead[(partition + 1) % 4], burst, 1'b1, idle_latency,
                   $sformatf("after a core reset, partition %0d, sub-bank 3", partition));
    end
    stim.read_flow_meters();
  endtask

  // Short core resets: rst_n low at exactly one or two rising edges of clk in mid-traffic (interface, Resets)
  localparam longint SHORT_OP_BOUND = 3000;
  localparam int SHORT_WATCH = 3000;
  localparam longint SHORT_READY_BOUND = 200;
  localparam int SHORT_TRAFFIC = 300;

  int short_passed = 0;
  int short_failed = 0;

  // The first failure stops the run, so the tally comes first
  task automatic short_fail(input string message);
    short_failed++;
    $display("NOTE short_core_reset: %0d checks passed, %0d failed", short_passed, short_failed);
    fail(message);
  endtask

  task automatic short_check(input bit ok, input string what);
    if (ok) begin
      short_passed++;
      $display("NOTE check %0d PASS: %s", short_passed, what);
    end else begin
      short_fail($sformatf("check FAIL: %s", what));
    end
  endtask

  // Watch of the ports around each reset, from the values sampled at each rising edge of clk, called first in the
  // sampling process. Every verdict after the edge that follows the reset's first low edge must answer the oldest
  // descriptor accepted after the reset.
  bit mon_on = 1'b0;
  longint mon_edge = 0;
  int mon_epoch = 0;
  bit mon_last_rst = 1'b1;
  longint mon_low_edge = -1;
  longint mon_high_edge = -1;
  int mon_low_count = 0;
  longint mon_ready_edge = -1;
  longint mon_first_accept = -1;
  longint mon_verdicts = 0;
  longint mon_extra = 0;
  longint mon_post_accepted = 0;
  longint mon_post_verdicts = 0;
  bit mon_write_waiting = 1'b0;
  int mon_tag_epoch [int];
  logic [15:0] mon_current [$];
  logic [15:0] mon_previous [$];

  task automatic short_monitor();
    logic [15:0] tag;
    if (mon_on) begin
      mon_edge++;

      // Verdict, judged against the resets sampled before this edge
      if (verdict_valid === 1'b1) begin
        tag = verdict_data[15:0];
        mon_verdicts++;
        if (mon_low_edge >= 0 && mon_edge == mon_low_edge + 1) begin
          // The one more verdict allowed, in the cycle after the first edge that samples rst_n low
          mon_extra++;
          if (mon_previous.size() == 0) begin
            short_fail($sformatf("verdict tag %04h at the edge after the reset's first low edge, with no descriptor from before the reset outstanding",
                                 tag));
          end else if (mon_previous[0] != tag) begin
            short_fail($sformatf("verdict tag %04h at the edge after the reset's first low edge, oldest outstanding descriptor has tag %04h",
                                 tag, mon_previous[0]));
          end else begin
            void'(mon_previous.pop_front());
          end
        end else if (mon_low_edge >= 0 && mon_tag_epoch.exists(int'(tag)) && mon_tag_epoch[int'(tag)] < mon_epoch) begin
          short_fail($sformatf("stale verdict: tag %04h of a descriptor accepted before the core reset, %0d edges after its first low edge",
                               tag, mon_edge - mon_low_edge));
        end else if (mon_current.size() == 0) begin
          short_fail($sformatf("spurious verdict_valid (data %010h) with no descriptor outstanding, %0d edges after the core reset's first low edge",
                               verdict_data, mon_edge - mon_low_edge));
        end else if (mon_current[0] != tag) begin
          short_fail($sformatf("verdict tag %04h out of order or foreign: the oldest outstanding descriptor has tag %04h",
                               tag, mon_current[0]));
        end else begin
          void'(mon_current.pop_front());
          if (mon_low_edge >= 0) mon_post_verdicts++;
        end
      end

      // Accepted descriptor
      if (rst_n === 1'b1 && desc_valid === 1'b1 && desc_ready === 1'b1) begin
        mon_tag_epoch[int'(desc_data[143:128])] = mon_epoch;
        mon_current.push_back(desc_data[143:128]);
        if (mon_low_edge >= 0) begin
          mon_post_accepted++;
          if (mon_first_accept < 0) mon_first_accept = mon_edge;
        end
      end

      // rst_n as sampled at this edge
      if (rst_n !== 1'b1) begin
        if (mon_last_rst) begin
          mon_epoch++;
          mon_low_edge = mon_edge;
          mon_high_edge = -1;
          mon_low_count = 0;
          mon_ready_edge = -1;
          mon_first_accept = -1;
          mon_extra = 0;
          mon_post_accepted = 0;
          mon_post_verdicts = 0;
          mon_write_waiting = 1'b0;
          mon_previous = mon_current;
          mon_current.delete();
        end
        mon_low_count++;
      end else if (!mon_last_rst) begin
        mon_high_edge = mon_edge;
      end
      mon_last_rst = rst_n === 1'b1;

      // desc_ready, verdict_valid and axi_phase are low no later than the edge after the first low edge, and
      // desc_ready rises at least one cycle after rst_n is sampled high
      if (mon_low_edge >= 0 && mon_edge == mon_low_edge + 2) begin
        mon_write_waiting = b_expected && s_axi_bvalid !== 1'b1;
        short_check({desc_ready, verdict_valid, axi_phase} === 3'b000,
                    $sformatf("desc_ready, verdict_valid, axi_phase = %b%b%b two edges after the first low edge",
                              desc_ready, verdict_valid, axi_phase));
      end
      if (mon_low_edge >= 0 && mon_edge > mon_low_edge + 2 && (mon_high_edge < 0 || mon_edge <= mon_high_edge + 1)
          && desc_ready !== 1'b0) begin
        short_fail($sformatf("desc_ready %b %0d edges after the first low edge, before rst_n has been sampled high for a cycle",
                             desc_ready, mon_edge - mon_low_edge));
      end
      if (mon_high_edge >= 0 && mon_ready_edge < 0 && mon_edge > mon_high_edge && desc_ready === 1'b1) begin
        mon_ready_edge = mon_edge;
      end
    end
  endtask

  // rst_n low after edge E-1 and high again before E+edges, so that exactly the given number of edges sample it low.
  // The model and the trace move to the new epoch at the first edge that samples rst_n high, after the one verdict
  // allowed at E+1.
  task automatic short_reset_pulse(input int edges, input bit op_in_core = 1'b0);
    longint outstanding;
    @(posedge clk);
    #(reset_offset);
    outstanding = u_scoreboard.model.outstanding();
    rst_n = 1'b0;
    hold_desc = 1'b1;
    traffic_on = 1'b0;
    offer_queue.delete();
    $display("NOTE core reset asserted for %0d rising edge(s) of clk, %0d descriptors outstanding", edges,
             outstanding);
    repeat (edges) @(posedge clk);
    #(reset_offset);
    rst_n = 1'b1;
    @(posedge clk);
    #(reset_offset);
    u_scoreboard.model.core_reset(op_in_core);
    accept_edges.delete();
    accepted_since_reset = 0;
    config_shift = 4'd8;
    config_log2 = 4'd9;
    $display("TRACE reset core");
    hold_desc = 1'b0;
    short_check(mon_low_count == edges, $sformatf("rst_n sampled low at %0d rising edge(s) of clk", mon_low_count));
    $display("NOTE %0d descriptors in flight lost, %0d verdict(s) at the edge after the first low edge",
             mon_previous.size(), mon_extra);
  endtask

  // desc_ready rises within a bound after rst_n is sampled high
  task automatic short_wait_ready();
    while (mon_ready_edge < 0) begin
      @(posedge clk);
      #(reset_offset);
      if (mon_edge - mon_high_edge > SHORT_READY_BOUND) begin
        short_fail($sformatf("desc_ready not high %0d cycles after rst_n was sampled high", SHORT_READY_BOUND));
      end
    end
    short_check(1'b1, $sformatf("desc_ready rose %0d cycles after rst_n was first sampled high",
                                mon_ready_edge - mon_high_edge));
  endtask

  // A quiet wait counts its operation into a batch that one check reports
  int short_batch = 0;
  longint short_batch_slowest = 0;

  // Responses allowed for an operation, one bit per BRESP code, and the newest response seen
  localparam logic [3:0] ALLOW_OKAY = 4'b0001;
  localparam logic [3:0] ALLOW_SLVERR = 4'b0100;
  localparam logic [3:0] ALLOW_EITHER = 4'b0101;
  logic [1:0] short_resp = OKAY;

  function automatic string allowed_name(input logic [3:0] allowed);
    if (allowed == ALLOW_EITHER) return "OKAY or SLVERR";
    return (allowed == ALLOW_SLVERR) ? "SLVERR" : "OKAY";
  endfunction

  // Wait for an operation, from the cycle given, with the bound on its B (the wait also covers the OP_SLOT, OP_TICK
  // and RESULT reads that follow the B)
  task automatic short_wait_op(input longint id, input longint start, input string what, input bit quiet = 1'b0,
                               input logic [3:0] allowed = ALLOW_OKAY);
    logic [1:0] resp;
    bit done;
    string wanted;
    while (op_retired <= id) begin
      @(posedge clk);
      if (edge_count - start > SHORT_OP_BOUND) begin
        short_fail($sformatf("%s: no B within %0d cycles", what, SHORT_OP_BOUND));
      end
    end
    #(reset_offset);
    wait_operation(id, resp, done);
    short_resp = resp;
    wanted = (allowed == ALLOW_OKAY) ? "" : $sformatf(", %s allowed", allowed_name(allowed));
    if (quiet && done && allowed[resp] === 1'b1) begin
      short_batch++;
      if (edge_count - start > short_batch_slowest) short_batch_slowest = edge_count - start;
    end else begin
      short_check(done && allowed[resp] === 1'b1, $sformatf("%s answered %s after %0d cycles%s", what,
                                                            stim.resp_name(resp), edge_count - start, wanted));
    end
  endtask

  task automatic short_batch_check(input string what);
    short_check(1'b1, $sformatf("%s: %0d operations answered OKAY, the slowest after %0d cycles", what, short_batch,
                                short_batch_slowest));
    short_batch = 0;
    short_batch_slowest = 0;
  endtask

  task automatic short_operation(input int opcode, input int index, input logic [127:0] stage, input string what,
                                 input bit quiet = 1'b0);
    longint start;
    longint id;
    start = edge_count;
    id = stim.start_operation(opcode, index, stage, 4'hF, 1'b0);
    short_wait_op(id, start, what, quiet);
  endtask

  function automatic logic [127:0] meter_stage(input int tc, input int tp);
    return {64'd0, 12'd0, 20'(tp), 12'd0, 20'(tc)};
  endfunction

  // Every post-reset descriptor answered once, in order, and the model drained
  task automatic short_check_answered(input string what);
    short_check(mon_current.size() == 0 && mon_post_verdicts == mon_post_accepted && u_scoreboard.model.drained(),
                $sformatf("%s: %0d descriptors accepted after the reset, %0d verdicts in order with their own tags, %0d outstanding",
                          what, mon_post_accepted, mon_post_verdicts, mon_current.size()));
  endtask

  // Write a meter again and note the tick of the write
  logic [23:0] short_write_tick [int];

  task automatic short_write_meter(input int meter, input int tc, input int tp, input string what,
                                   input bit quiet = 1'b0);
    short_operation(OP_METER_WR, meter, meter_stage(tc, tp), $sformatf("%s: METER_WR %0d", what, meter), quiet);
    short_write_tick[meter] = last_op_tick;
  endtask

  // A meter read with no descriptor since the write returns the written buckets and the write's own tick
  task automatic short_read_meter(input int meter, input int tc, input int tp, input string what);
    logic [127:0] want;
    short_operation(OP_METER_RD, meter, '0, $sformatf("%s: METER_RD %0d", what, meter));
    want = {32'd0, 8'd0, short_write_tick[meter], 12'd0, 20'(tp), 12'd0, 20'(tc)};
    short_check(last_result === want, $sformatf("%s: METER_RD %0d returned %032h, written %032h", what, meter,
                                                last_result, want));
  endtask

  // A burst of misses on sub-bank 3 of every partition, led in on the next partition: exactly WINDOW_DEPTH misses
  // go out undelayed, so a window credit gained or lost at the reset shows
  task automatic short_credit_bursts(input flow_t bursts [$], input flow_t lead [4], input longint idle_latency,
                                     input string what);
    int first;
    for (int partition = 0; partition < 4; partition++) begin
      first = partition * BURST_LENGTH;
      credit_burst(lead[(partition + 1) % 4], bursts[first : first + BURST_LENGTH - 1], 1'b1, idle_latency,
                   $sformatf("%s, partition %0d", what, partition));
      short_check(1'b1, $sformatf("%s: partition %0d, %0d misses on one sub-bank, the first %0d undelayed", what,
                                  partition, BURST_LENGTH, WINDOW_DEPTH));
    end
  endtask

  // Edge at which rst_n was first sampled low, counted like edge_count
  function automatic longint short_low_edge();
    return mon_low_edge + edge_count - mon_edge;
  endfunction

  // Wait for the AW and W transfers of a write to the address. The poll falls just after the write engine's drive
  // point, so it returns in the cycle of the transfer edge.
  task automatic short_wait_transfer(input longint marker, input logic [15:0] address, output longint transfer);
    longint start;
    start = edge_count;
    while (!(write_handshake_edge > marker && write_handshake_address == address)) begin
      @(posedge clk);
      #(drive_offset + reset_offset);
      if (edge_count - start > SHORT_OP_BOUND) begin
        short_fail($sformatf("write to %04h not transferred within %0d cycles", address, SHORT_OP_BOUND));
      end
    end
    transfer = write_handshake_edge;
  endtask

  // A B taken or valid before axi_clk stopped is kept with OKAY, so the write would not be lost. The watch samples
  // the B two edges after the reset's first low edge, which a reset of one edge has not yet reached on return.
  task automatic short_expect_waiting(input string what);
    while (mon_edge < mon_low_edge + 2) begin
      @(posedge clk);
      #(reset_offset);
    end
    if (!mon_write_waiting) fail($sformatf("bench setup: %s answered before axi_clk stopped", what));
  endtask

  // An operation in the core at a short reset, in mid-traffic, then a STATUS read and a TENANT_RD queued while rst_n
  // is low. Traffic runs on the hot meter and the lead-in meters only, so only they are written again.
  task automatic short_op_in_core(input string name, input int opcode, input int index, input int edges,
                                  input flow_t hot, input flow_t lead [4], input logic [127:0] config_stage);
    longint marker;
    longint start;
    longint transfer;
    longint busy_edge;
    longint queued;
    longint held;
    longint id;
    longint status_id;
    longint tenant_id;
    logic [15:0] address;
    logic [31:0] value;
    logic [1:0] resp;
    bit done;
    string operation;
    string what;
    int tc;
    int tp;
    hot_flows = {hot};
    cold_flows.delete();
    foreach (lead[partition]) cold_flows.push_back(lead[partition]);
    traffic_hot_percent = 60;
    traffic_idle_max = 0;
    address = (opcode == OP_CONFIG_WR) ? REG_CONFIG : REG_COMMAND;
    if (opcode == OP_CONFIG_WR) begin
      operation = "CONFIG write";
    end else if (opcode == OP_METER_RD) begin
      operation = $sformatf("METER_RD %0d", index);
    end else begin
      operation = $sformatf("TENANT_RD %0d", index);
    end
    what = $sformatf("%s: %s", name, operation);
    $display("NOTE %s: traffic, then rst_n low at %0d edge(s) with the %s in the core", name, edges, operation);

    // Start traffic, then issue the operation
    start_traffic();
    wait_cycles(stim.random_range(100, 300));
    marker = edge_count;
    start = edge_count;
    id = stim.start_operation(opcode, index, (opcode == OP_CONFIG_WR) ? config_stage : '0,
                              (opcode == OP_CONFIG_WR) ? 4'b0011 : 4'hF, 1'b0);

    // Read STATUS, holding its R, until BUSY shows the operation in the core
    short_wait_transfer(marker, address, transfer);
    hold_until_in_core(id, held);
    busy_edge = edge_count;

    // Reset, and queue a STATUS read and a TENANT_RD while rst_n is low
    fork
      short_reset_pulse(edges, 1'b1);
      begin
        wait (rst_n === 1'b0);
        queued = edge_count;
        status_id = axi_read_issue(REG_STATUS);
        tenant_id = stim.start_operation(OP_TENANT_RD, 221, '0, 4'hF, 1'b0);
      end
    join
    $display("NOTE %s: write transferred at edge %0d, STATUS.BUSY read 1 at edge %0d, rst_n first low at edge %0d",
             name, transfer, busy_edge, short_low_edge());

    // Check that the write still waited for its B when axi_clk stopped
    short_expect_waiting(what);

    // Release the held R and collect every response
    hold_responses = 1'b0;
    axi_read_wait(held, value, resp, done);
    short_check(done && resp === OKAY && value === 32'h3,
                $sformatf("%s: STATUS read held over the reset returned %08h %s, READY and BUSY", name, value,
                          stim.resp_name(resp)));
    short_wait_op(id, start, $sformatf("%s in the core at the reset", what), 1'b0, ALLOW_SLVERR);
    axi_read_wait(status_id, value, resp, done);
    short_check(done && resp === OKAY && value[1] === 1'b1,
                $sformatf("%s: STATUS read queued while rst_n was low returned %08h %s, READY", name, value,
                          stim.resp_name(resp)));
    short_wait_op(tenant_id, queued, $sformatf("%s: TENANT_RD 221 queued while rst_n was low", name));
    short_check(last_result === {96'd0, image_tenant[221]},
                $sformatf("%s: TENANT_RD 221 returned %032h, tenant entry %08h", name, last_result,
                          image_tenant[221]));

    // Check the configuration after the reset. Whether a lost CONFIG write took effect is not defined.
    short_wait_ready();
    read_register(REG_CONFIG, value, OKAY);
    if (opcode == OP_CONFIG_WR) begin
      short_check(value === 32'h0908 || value === config_stage[31:0],
                  $sformatf("%s: CONFIG reads %08h after the reset, the reset or the written values", name, value));
    end else begin
      short_check(value === 32'h0908, $sformatf("%s: CONFIG reads %08h after the reset, the reset values", name,
                                                value));
    end

    // Write the configuration and the meters in use again, and read them back
    short_operation(OP_CONFIG_WR, 0, config_stage, $sformatf("%s: CONFIG write", name));
    read_register(REG_CONFIG, value, OKAY);
    short_check(value === config_stage[31:0], $sformatf("%s: CONFIG reads %08h, as written", name, value));
    tc = stim.random_range(20000, 60000);
    tp = stim.random_range(60000, 120000);
    short_write_meter(int'(hot.meter), tc, tp, name);
    short_read_meter(int'(hot.meter), tc, tp, name);
    foreach (lead[partition]) begin
      short_write_meter(int'(lead[partition].meter), 1500, 3000, name);
      short_read_meter(int'(lead[partition].meter), 1500, 3000, name);
    end
    read_register(REG_STATUS, value, OKAY);
    short_check(value === 32'h2, $sformatf("%s: STATUS reads %08h, READY and not BUSY", name, value));

    // Resume traffic
    start_traffic();
    wait_cycles(SHORT_TRAFFIC);
    stop_traffic();
    short_check_answered(name);
  endtask

  // A TENANT_RD whose COMMAND write was transferred 2 to 9 clk edges (the offset) before rst_n is first sampled low,
  // with no traffic. STATUS.BUSY reads 0 at the first three axi_clk edges after the transfers and 1 from the fourth,
  // 8 clk edges on, and the core may still act at the edge after the reset's first low edge (interface, Register map
  // and Resets). So up to offset 4 the write is still held in the slave and gets OKAY, from offset 8 it is in the
  // core and gets SLVERR, and in between the interface allows either.
  task automatic short_transfer_sweep(input string name);
    longint marker;
    longint start;
    longint transfer;
    longint id;
    logic [3:0] allowed;
    logic [31:0] value;
    string what;
    $display("NOTE %s: a TENANT_RD transferred 2 to 9 edges before rst_n is first sampled low, no traffic", name);
    for (int edges = 1; edges <= 2; edges++) begin
      for (int offset = 2; offset <= 9; offset++) begin
        allowed = (offset <= 4) ? ALLOW_OKAY : (offset >= 8) ? ALLOW_SLVERR : ALLOW_EITHER;
        what = $sformatf("%s: TENANT_RD 221 transferred %0d edges before a reset of %0d edge(s)", name, offset,
                         edges);

        // Issue the read and reset at the chosen edge after its transfer
        marker = edge_count;
        start = edge_count;
        id = stim.start_operation(OP_TENANT_RD, 221, '0, 4'hF, 1'b0);
        short_wait_transfer(marker, REG_COMMAND, transfer);
        repeat (offset - 2) @(posedge clk);
        short_reset_pulse(edges, offset >= 8);
        short_check(short_low_edge() - transfer == longint'(offset),
                    $sformatf("%s: rst_n first sampled low %0d edges after the transfer", what,
                              short_low_edge() - transfer));

        // Check that the write still waited for its B when axi_clk stopped
        short_expect_waiting(what);

        // Wait for B, and check the result of a read that ran after the reset
        short_wait_op(id, start, what, 1'b0, allowed);
        if (short_resp === OKAY) begin
          short_check(last_result === {96'd0, image_tenant[221]},
                      $sformatf("%s: returned %032h, tenant entry %08h", what, last_result, image_tenant[221]));
        end
        short_wait_ready();
      end
    end
    read_register(REG_CONFIG, value, OKAY);
    short_check(value === 32'h0908, $sformatf("%s: CONFIG reads %08h after the resets, the reset values", name,
                                              value));
  endtask

  task automatic test_short_core_reset();
    int used [$];
    bit seen [4096];
    int meters [$];
    flow_t hot;
    flow_t lead [4];
    flow_t bursts [$];
    flow_t cold [$];
    flow_t all [$];
    longint idle_latency;
    int hot_tc;
    int hot_tp;
    int edges;
    int cycles;
    longint start;
    longint watch_verdicts;
    longint ids [$];
    logic [31:0] value;
    logic [127:0] config_stage;
    string name;
    string after;
    watchdog_edges = 200000;

    // Start from a long core reset when the run has already brought the block up
    if (powered) begin
      stop_traffic();
      wait_ops();
      wait_drained(20000);
      core_reset_pulse(12, 1'b0);
      wait_ready();
    end else begin
      bring_up();
    end

    // BURST_LENGTH flows on sub-bank 3 of every partition, each partition in a tenant of its own that also holds a
    // flow to lead in with, and one hot flow on a meter of its own
    config_stage = {96'd0, 20'd0, 4'd3, 4'd0, 4'd4};
    stim.write_config(4'd4, 4'd3, 4'b0011);
    stim.world_clear(4'd3);
    for (int partition = 0; partition < 4; partition++) begin
      meters.delete();
      for (int i = 0; i < BURST_LENGTH; i++) begin
        meters.push_back(stim.new_meter(partition, 3));
      end
      cold_flows.delete();
      stim.world_tenant_rules(220 + partition, 5'b00000, 128 * partition + 5, meters, {1, 4},
                              stim.new_meter(partition, 3), 1);
      if (cold_flows.size() != BURST_LENGTH) begin
        fail($sformatf("bench setup: %0d of %0d rules placed on partition %0d", cold_flows.size(), BURST_LENGTH,
                       partition));
      end
      bursts = {bursts, cold_flows};
      if (!stim.world_rule(220 + partition, stim.new_meter(partition, -1), 3, lead[partition])) begin
        fail($sformatf("bench setup: lead-in rule on partition %0d not placed", partition));
      end
    end
    if (!stim.world_rule(221, stim.new_meter(-1, -1), 5, hot)) fail("bench setup: hot rule not placed");
    cold = bursts;
    foreach (lead[partition]) cold.push_back(lead[partition]);
    cold.push_back(stim.world_miss(220));
    cold.push_back(stim.world_miss(223));
    hot_flows = {hot};
    cold_flows = cold;
    all = {hot_flows, cold_flows};
    stim.world_write();
    stim.standard_profiles();
    stim.write_profile(5, 2000, 4000, 60000, 120000);

    // Meters in use, the hot one first
    for (int i = 0; i < 4096; i++) seen[i] = 1'b0;
    foreach (all[i]) begin
      if (!seen[all[i].meter]) begin
        seen[all[i].meter] = 1'b1;
        used.push_back(int'(all[i].meter));
      end
    end
    hot_tc = 50000;
    hot_tp = 100000;
    stim.write_meter(used[0], hot_tc, hot_tp);
    for (int i = 1; i < used.size(); i++) stim.write_meter(used[i], 1500, 3000);
    wait_ops();
    $display("NOTE hot meter %0d (60%% of the descriptors), %0d meters in use, %0d flows", used[0], used.size(),
             all.size());

    // Latency of a lone descriptor, the same on every partition
    for (int partition = 0; partition < 4; partition++) begin
      wait_drained(20000);
      wait_cycles(48);
      stim.offer(stim.make_desc(bursts[partition * BURST_LENGTH], 100), 0, 0);
      wait_drained(20000);
      if (partition == 0) idle_latency = last_latency;
      if (last_latency != idle_latency) begin
        fail($sformatf("lone descriptor on partition %0d took %0d cycles, on partition 0 %0d", partition,
                       last_latency, idle_latency));
      end
    end
    $display("NOTE idle latency %0d cycles on every partition", idle_latency);
    mon_on = 1'b1;

    for (int round = 0; round < 3; round++) begin
      edges = (round == 1) ? 2 : 1;
      name = $sformatf("case %0d", round + 1);
      after = (round == 2) ? "traffic back once the hot meter is written again" : "operations, a watch, then traffic";
      hot_flows = {hot};
      cold_flows = cold;
      traffic_hot_percent = 60;
      traffic_idle_max = 0;
      start_traffic();
      cycles = stim.random_range(200, 400);
      $display("NOTE %s: a descriptor offered in every cycle for %0d cycles, then rst_n low at %0d edge(s), %s", name,
               cycles, edges, after);
      wait_cycles(cycles);
      short_reset_pulse(edges);

      if (round < 2) begin
        // No descriptor until desc_ready rises, then operations one after another. More lone operations than
        // reorder-buffer entries (32) pass before the watch, so an entry left from before the reset shows there.
        short_wait_ready();
        read_register(REG_CONFIG, value, OKAY);
        short_check(value === 32'h0908, $sformatf("%s: CONFIG reads %08h after the reset, the reset values", name,
                                                  value));
        short_operation(OP_TENANT_RD, 221, '0, $sformatf("%s: TENANT_RD 221", name));
        short_check(last_result === {96'd0, image_tenant[221]},
                    $sformatf("%s: TENANT_RD 221 returned %032h, tenant entry %08h kept over the reset", name,
                              last_result, image_tenant[221]));
        short_operation(OP_CONFIG_WR, 0, config_stage, $sformatf("%s: CONFIG write", name));
        hot_tc = stim.random_range(20000, 60000);
        hot_tp = stim.random_range(60000, 120000);
        short_write_meter(used[0], hot_tc, hot_tp, name);
        short_read_meter(used[0], hot_tc, hot_tp, name);
        for (int i = 1; i < used.size(); i++) short_write_meter(used[i], 1500, 3000, name, 1'b1);
        short_batch_check($sformatf("%s: METER_WR of the other %0d meters in use, one after another", name,
                                    used.size() - 1));
        foreach (lead[partition]) short_read_meter(int'(lead[partition].meter), 1500, 3000, name);
        read_register(REG_STATUS, value, OKAY);
        short_check(value === 32'h2, $sformatf("%s: STATUS reads %08h, READY and not BUSY", name, value));

        // No verdict while no descriptor is outstanding
        watch_verdicts = mon_verdicts;
        $display("NOTE %s: watching verdict_valid for %0d cycles with no descriptor outstanding", name, SHORT_WATCH);
        wait_cycles(SHORT_WATCH);
        short_check(mon_verdicts == watch_verdicts && u_scoreboard.model.outstanding() == 0,
                    $sformatf("%s: %0d verdict_valid pulses in %0d cycles after the operations", name,
                              mon_verdicts - watch_verdicts, SHORT_WATCH));
        short_credit_bursts(bursts, lead, idle_latency, name);

        // Then traffic again on the rewritten meters
        start_traffic();
        wait_cycles(SHORT_TRAFFIC);
        stop_traffic();
        short_check_answered(name);
      end else begin
        // The configuration and the meters must be written again before descriptors use them, so the hot meter goes
        // first and traffic resumes at full rate once its B is in, with each other flow joining once its meter is
        // written again
        start = edge_count;
        ids.delete();
        stim.write_config(4'd4, 4'd3, 4'b0011);
        ids.push_back(op_issued - 1);
        stim.write_meter(used[0], hot_tc, hot_tp);
        ids.push_back(op_issued - 1);
        for (int i = 1; i < used.size(); i++) begin
          stim.write_meter(used[i], 1500, 3000);
          ids.push_back(op_issued - 1);
        end
        hot_flows = {hot};
        cold_flows.delete();
        short_wait_ready();
        short_wait_op(ids[0], start, $sformatf("%s: CONFIG write", name));
        start = edge_count;
        short_wait_op(ids[1], start, $sformatf("%s: METER_WR %0d", name, used[0]));
        traffic_on = 1'b1;
        for (int i = 1; i < used.size(); i++) begin
          start = edge_count;
          short_wait_op(ids[i + 1], start, $sformatf("%s: METER_WR %0d under traffic", name, used[i]), 1'b1);
          foreach (cold[k]) begin
            if (int'(cold[k].meter) == used[i]) cold_flows.push_back(cold[k]);
          end
        end
        short_batch_check($sformatf("%s: METER_WR of the other %0d meters in use, under traffic", name,
                                    used.size() - 1));
        wait_cycles(SHORT_TRAFFIC);
        stop_traffic();
        $display("NOTE %s: first descriptor after the reset accepted %0d cycles after desc_ready rose", name,
                 mon_first_accept - mon_ready_edge);
        short_check_answered(name);
        short_credit_bursts(bursts, lead, idle_latency, name);
        short_check_answered($sformatf("%s, after the bursts", name));
      end
      stim.read_meter(used[0]);
      foreach (lead[partition]) stim.read_meter(int'(lead[partition].meter));
      wait_ops();
    end

    // Reset with a METER_RD, a TENANT_RD or a CONFIG write in the core, at one and at two edges
    short_op_in_core("case 4", OP_METER_RD, int'(hot.meter), 1, hot, lead, config_stage);
    short_op_in_core("case 5", OP_TENANT_RD, 221, 2, hot, lead, config_stage);
    short_op_in_core("case 6", OP_CONFIG_WR, 0, 1, hot, lead, config_stage);
    short_op_in_core("case 7", OP_METER_RD, int'(lead[1].meter), 2, hot, lead, config_stage);
    short_op_in_core("case 8", OP_TENANT_RD, 222, 1, hot, lead, config_stage);
    short_op_in_core("case 9", OP_CONFIG_WR, 0, 2, hot, lead, config_stage);

    // Reset at every edge from a write's transfer into the core
    short_transfer_sweep("case 10");

    // Write the configuration and every meter in use again
    name = "case 10";
    short_operation(OP_CONFIG_WR, 0, config_stage, $sformatf("%s: CONFIG write", name));
    hot_tc = stim.random_range(20000, 60000);
    hot_tp = stim.random_range(60000, 120000);
    short_write_meter(used[0], hot_tc, hot_tp, name);
    for (int i = 1; i < used.size(); i++) short_write_meter(used[i], 1500, 3000, name, 1'b1);
    short_batch_check($sformatf("%s: METER_WR of the other %0d meters in use, one after another", name,
                                used.size() - 1));
    short_read_meter(used[0], hot_tc, hot_tp, name);
    foreach (lead[partition]) short_read_meter(int'(lead[partition].meter), 1500, 3000, name);

    // Watch for verdicts with no descriptor outstanding, then run the credit bursts and traffic on every flow
    watch_verdicts = mon_verdicts;
    $display("NOTE %s: watching verdict_valid for %0d cycles with no descriptor outstanding", name, SHORT_WATCH);
    wait_cycles(SHORT_WATCH);
    short_check(mon_verdicts == watch_verdicts && u_scoreboard.model.outstanding() == 0,
                $sformatf("%s: %0d verdict_valid pulses in %0d cycles after the operations", name,
                          mon_verdicts - watch_verdicts, SHORT_WATCH));
    short_credit_bursts(bursts, lead, idle_latency, name);
    hot_flows = {hot};
    cold_flows = cold;
    start_traffic();
    wait_cycles(SHORT_TRAFFIC);
    stop_traffic();
    short_check_answered(name);
    $display("NOTE short_core_reset: %0d checks passed, %0d failed", short_passed, short_failed);
  endtask

  // Run selection. Each run has its own process, because Verilator would otherwise build one huge function.
  bit test_done = 1'b0;
  bit test_known = 1'b0;

  function automatic bit selected(input string name);
    string chosen;
    if (!$value$plusargs("test=%s", chosen)) chosen = "workload";
    if (chosen == name) test_known = 1'b1;
    return chosen == name;
  endfunction

  initial begin : run_setup
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    foreach (test_name[i]) begin
      seed = seed * 31 + int'(test_name[i]);
    end
    void'($value$plusargs("seed=%d", seed));
    rng_state = 64'h9E3779B97F4A7C15 ^ {32'(seed), 32'(seed * 7 + 1)};
    repeat (8) void'(stim.random64());
    $display("NOTE test %s seed %0d", test_name, seed);
    #(1.0);
    if (!test_known) fail($sformatf("unknown test %s", test_name));
  end

  initial if (selected("workload")) begin test_workload(); test_done = 1'b1; end
  initial if (selected("same_meter")) begin test_same_meter(); test_done = 1'b1; end
  initial if (selected("low_rate")) begin test_low_rate(); test_done = 1'b1; end
  initial if (selected("ops_traffic")) begin test_ops_traffic(); test_done = 1'b1; end
  initial if (selected("window_fill")) begin test_window_fill(); test_done = 1'b1; end
  initial if (selected("powerup")) begin test_powerup(); test_done = 1'b1; end
  initial if (selected("core_reset")) begin test_core_reset(); test_short_core_reset(); test_done = 1'b1; end
  initial if (selected("axi_reset")) begin test_axi_reset(); test_done = 1'b1; end
  initial if (selected("rob_full")) begin test_rob_full(); test_done = 1'b1; end
  initial if (selected("long_idle")) begin test_long_idle(); test_done = 1'b1; end
  initial if (selected("review_cases")) begin test_review_cases(); test_done = 1'b1; end
  initial if (selected("window_credit")) begin test_window_credit(); test_done = 1'b1; end

  initial begin : run_finish
    wait (test_done);
    finish_run();
  end

endmodule
