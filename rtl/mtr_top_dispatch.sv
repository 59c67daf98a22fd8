// Dispatch FIFO, walker and spine stations

module mtr_top_dispatch (
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              core_ready,
  input  logic              scan_en,

  // Lookup output
  input  logic              lk_out_valid,
  input  logic [3:0]        lk_out_kind,
  input  logic [4:0]        lk_out_ticket,
  input  logic [23:0]       lk_out_tick,
  input  logic [13:0]       lk_out_length,
  input  logic [15:0]       lk_out_tag,
  input  logic [11:0]       lk_out_meter,
  input  logic [5:0]        lk_out_profile_index,
  input  logic [83:0]       lk_out_profile,
  input  logic              lk_out_rule_hit,

  // Current tick for visits
  input  logic [23:0]       tick,

  // Dispatch credit back to the west strip
  output logic              credit_return,

  // Meter requests
  output logic [3:0]        mt_req_valid,
  output logic [3:0][1:0]   mt_req_kind,
  output logic [3:0][4:0]   mt_req_ticket,
  output logic [3:0][9:0]   mt_req_meter,
  output logic [3:0][23:0]  mt_req_tick,
  output logic [3:0][13:0]  mt_req_length,
  output logic [3:0][83:0]  mt_req_profile,

  // Meter responses
  input  logic [3:0]        mt_rsp_valid,
  input  logic [3:0][4:0]   mt_rsp_ticket,
  input  logic [3:0][1:0]   mt_rsp_color,
  input  logic [3:0][63:0]  mt_rsp_data,
  input  logic [3:0][2:0]   mt_rsp_credit,

  // Reorder buffer write
  output logic              rob_write,
  output logic [4:0]        rob_write_ticket,
  output logic [15:0]       rob_write_tag,
  output logic [11:0]       rob_write_meter,
  output logic [5:0]        rob_write_profile_index,
  output logic              rob_write_rule_hit,
  output logic              rob_write_operation,
  output logic              rob_write_done,

  // Responses to the reorder buffer
  output logic [3:0]        response_valid,
  output logic [3:0][4:0]   response_ticket,
  output logic [3:0][1:0]   response_color,

  // Operation read data
  input  logic [4:0]        op_ticket,
  input  logic              meter_read_active,
  output logic              table_capture,
  output logic              meter_capture,
  output logic [63:0]       meter_rdata
);

  import mtr_pkg::*;

  typedef struct packed {
    logic [3:0]  kind;
    logic [4:0]  ticket;
    logic [23:0] tick;
    logic [13:0] length;
    logic [15:0] tag;
    logic [11:0] meter;
    logic [5:0]  profile_index;
    logic [83:0] profile;
    logic        rule_hit;
  } slot_t;

  localparam int STORAGE_DEPTH = DISPATCH_DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(STORAGE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(STORAGE_DEPTH + 1);
  localparam int CREDIT_WIDTH = $clog2(METER_WINDOW_DEPTH + 1);
  localparam logic [9:0] WALKER_IDLE_LIMIT = 10'(WALKER_FORCE_INTERVAL - 2);

  logic                          station_valid;
  slot_t                         station;
  logic                          station_clk;
  slot_t                         storage [STORAGE_DEPTH];
  logic [POINTER_WIDTH-1:0]      write_pointer;
  logic [POINTER_WIDTH-1:0]      read_pointer;
  logic [COUNT_WIDTH-1:0]        storage_count;
  logic                          storage_empty;
  logic                          storage_write;
  logic                          storage_read;
  logic                          head_free;
  logic                          head_load;
  logic                          head_clk;
  slot_t                         head;
  logic                          head_valid;
  logic                          head_update;
  logic                          head_meter_op;
  logic                          head_needs_partition;
  logic [1:0]                    head_partition;
  logic                          head_ready;
  logic                          head_leave;
  logic [3:0][CREDIT_WIDTH-1:0]  credit;
  logic [3:0]                    credit_free;
  logic [11:0]                   walker;
  logic [9:0]                    walker_idle;
  logic                          walker_force;
  logic [1:0]                    visit_partition;
  logic                          visit_ready;
  logic                          send_visit;
  logic [23:0]                   tick_copy;
  logic                          request_send;
  logic [1:0]                    request_partition;
  logic [1:0]                    request_kind;
  logic [9:0]                    request_meter;
  logic [23:0]                   request_tick;
  logic [3:0]                    send;
  logic                          rob_station_clk;
  logic [3:0][2:0]               response_credit;
  logic [3:0]                    read_match;
  logic [3:0][63:0]              read_data;
  logic                          lookup_valid;
  logic [3:0]                    meter_valid;

  // The partitions' reset comes two clk edges after the top's, so after a short core
  // reset their outputs still carry slots from before it until core_ready rises: every
  // register here that takes a partition output ignores it while core_ready is low
  assign lookup_valid = lk_out_valid & core_ready;
  assign meter_valid = mt_rsp_valid & {4{core_ready}};

  // Hold the lookup output beside its pins
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      station_valid <= 1'b0;
    end else begin
      station_valid <= lookup_valid;
    end
  end

  mtr_clock_gate u_station_gate (
    .clk(clk),
    .enable(lookup_valid),
    .scan_en(scan_en),
    .gclk(station_clk)
  );

  always_ff @(posedge station_clk) begin
    station.kind <= lk_out_kind;
    station.ticket <= lk_out_ticket;
    station.tick <= lk_out_tick;
    station.length <= lk_out_length;
    station.tag <= lk_out_tag;
    station.meter <= lk_out_meter;
    station.profile_index <= lk_out_profile_index;
    station.profile <= lk_out_profile;
    station.rule_hit <= lk_out_rule_hit;
  end

  // Table read data is held at the lookup output while its slot is here
  assign table_capture = station_valid & (station.kind == KIND_TENANT_RD
                                        | station.kind == KIND_BUCKET_RD
                                        | station.kind == KIND_PROFILE_RD);

  // The FIFO is a head register and storage behind it, 16 entries in all. The
  // head register is loaded from storage, or straight from the station when
  // storage is empty, so the dispatch decision reads registers and not a read mux.
  assign head_free = ~head_valid | head_leave;
  assign storage_empty = storage_count == '0;
  assign storage_read = head_free & ~storage_empty;
  assign storage_write = station_valid & ~(head_free & storage_empty);
  assign head_load = head_free & (~storage_empty | station_valid);

  // Write the storage
  for (genvar entry = 0; entry < STORAGE_DEPTH; entry++) begin : g_entry
    logic  entry_write;
    logic  entry_clk;
    slot_t entry_data;

    assign entry_write = storage_write & (write_pointer == entry);

    mtr_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_write),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= station;
    end

    assign storage[entry] = entry_data;
  end

  // Advance the storage pointers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      storage_count <= '0;
      head_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (storage_write) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(STORAGE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (storage_read) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(STORAGE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      storage_count <= storage_count + COUNT_WIDTH'(storage_write) - COUNT_WIDTH'(storage_read);
      if (head_free) begin
        head_valid <= ~storage_empty | station_valid;
      end
      credit_return <= head_leave;
    end
  end

  // Load the head register
  mtr_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .scan_en(scan_en),
    .gclk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (storage_empty) begin
      head <= station;
    end else begin
      head <= storage[read_pointer];
    end
  end

  assign head_update = head.kind == KIND_DESC;
  assign head_meter_op = head.kind == KIND_METER_WR | head.kind == KIND_METER_RD;
  assign head_needs_partition = head_update | head_meter_op;
  assign head_partition = head.meter[1:0];

  // Check window credits
  for (genvar part = 0; part < 4; part++) begin : g_credit_free
    assign credit_free[part] = credit[part] != '0;
  end

  // Choose between the head and a visit. The dispatch leaves reset two cycles
  // before the partitions' own reset registers, so no visit goes out until
  // they are released; a visit sent earlier was dropped with its credit.
  assign visit_partition = walker[1:0];
  assign visit_ready = core_ready & credit_free[visit_partition];
  assign head_ready = head_valid & (~head_needs_partition | credit_free[head_partition]);
  assign send_visit = visit_ready & (walker_force | ~head_ready);
  assign head_leave = head_ready & ~(walker_force & visit_ready);

  // Walk every meter for the age clamp; force a visit after 1024 cycles without one
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      walker <= 12'd0;
      walker_idle <= 10'd0;
      walker_force <= 1'b0;
    end else if (send_visit) begin
      walker <= walker + 12'd1;
      walker_idle <= 10'd0;
      walker_force <= 1'b0;
    end else if (!walker_force) begin
      walker_idle <= walker_idle + 10'd1;
      walker_force <= walker_idle == WALKER_IDLE_LIMIT;
    end
  end

  // A tick a cycle old is recent enough for a clamp
  always_ff @(posedge clk) begin
    tick_copy <= tick;
  end

  // Form the meter request
  assign request_send = send_visit | (head_leave & head_needs_partition);
  assign request_partition = send_visit ? visit_partition : head_partition;
  assign request_meter = send_visit ? walker[11:2] : head.meter[11:2];
  assign request_tick = send_visit ? tick_copy : head.tick;

  always_comb begin
    if (send_visit) begin
      request_kind = MREQ_VISIT;
    end else if (head_update) begin
      request_kind = MREQ_UPDATE;
    end else if (head.kind == KIND_METER_WR) begin
      request_kind = MREQ_WRITE;
    end else begin
      request_kind = MREQ_READ;
    end
  end

  // Request stations beside each partition
  for (genvar part = 0; part < 4; part++) begin : g_request
    logic        request_clk;
    logic [1:0]  kind;
    logic [4:0]  ticket;
    logic [9:0]  meter;
    logic [23:0] stamp;
    logic [13:0] length;
    logic [83:0] profile;

    assign send[part] = request_send & (request_partition == part);

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        mt_req_valid[part] <= 1'b0;
      end else begin
        mt_req_valid[part] <= send[part];
      end
    end

    mtr_clock_gate u_request_gate (
      .clk(clk),
      .enable(send[part]),
      .scan_en(scan_en),
      .gclk(request_clk)
    );

    always_ff @(posedge request_clk) begin
      kind <= request_kind;
      ticket <= head.ticket;
      meter <= request_meter;
      stamp <= request_tick;
      length <= head.length;
      profile <= head.profile;
    end

    assign mt_req_kind[part] = kind;
    assign mt_req_ticket[part] = ticket;
    assign mt_req_meter[part] = meter;
    assign mt_req_tick[part] = stamp;
    assign mt_req_length[part] = length;
    assign mt_req_profile[part] = profile;

    // Count window credits
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        credit[part] <= CREDIT_WIDTH'(METER_WINDOW_DEPTH);
      end else begin
        credit[part] <= credit[part] - CREDIT_WIDTH'(send[part]) + CREDIT_WIDTH'(response_credit[part]);
      end
    end
  end

  // Reorder buffer write station
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rob_write <= 1'b0;
    end else begin
      rob_write <= head_leave;
    end
  end

  mtr_clock_gate u_rob_station_gate (
    .clk(clk),
    .enable(head_leave),
    .scan_en(scan_en),
    .gclk(rob_station_clk)
  );

  always_ff @(posedge rob_station_clk) begin
    rob_write_ticket <= head.ticket;
    rob_write_tag <= head.tag;
    rob_write_meter <= head.meter;
    rob_write_profile_index <= head.profile_index;
    rob_write_rule_hit <= head.rule_hit;
    rob_write_operation <= ~head_update;
    rob_write_done <= ~head_needs_partition;
  end

  // Response stations beside each partition
  for (genvar part = 0; part < 4; part++) begin : g_response
    logic        read_hit;
    logic        read_clk;
    logic [63:0] data;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        response_valid[part] <= 1'b0;
        response_credit[part] <= 3'd0;
        read_match[part] <= 1'b0;
      end else begin
        response_valid[part] <= meter_valid[part];
        response_credit[part] <= mt_rsp_credit[part] & {3{core_ready}};
        read_match[part] <= read_hit;
      end
    end

    always_ff @(posedge clk) begin
      response_ticket[part] <= mt_rsp_ticket[part] & {5{core_ready}};
      response_color[part] <= mt_rsp_color[part] & {2{core_ready}};
    end

    // Keep meter data only for the operation's own response
    assign read_hit = meter_valid[part] & meter_read_active & (mt_rsp_ticket[part] == op_ticket);

    mtr_clock_gate u_read_gate (
      .clk(clk),
      .enable(read_hit),
      .scan_en(scan_en),
      .gclk(read_clk)
    );

    always_ff @(posedge read_clk) begin
      data <= mt_rsp_data[part];
    end

    assign read_data[part] = data;
  end

  // Select the matching partition's data
  always_comb begin
    meter_rdata = 64'd0;
    for (int part = 0; part < 4; part++) begin
      meter_rdata = meter_rdata | (read_data[part] & {64{read_match[part]}});
    end
  end

  assign meter_capture = |read_match;

endmodule
