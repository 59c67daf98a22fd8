// Meter lookup reference model and checker

module mtr_tb_scoreboard;

  timeunit 1ns;
  timeprecision 1ps;

  // Methods of a class are compiled once, where module tasks would be copied into every caller
  class reference_model;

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

    // Age clamp: a visit to a meter older than 2^23 ticks writes its own tick - 2^23
    localparam int CLAMP_AGE = 1 << 23;
    localparam int CLAMP_SLACK = 1024;

    typedef struct {
      int opcode;
      int index;
      logic [127:0] data;
      logic [3:0] strobe;
      logic [1:0] resp;
      longint slot;
      logic [23:0] tick;
      logic [127:0] result;
    } operation_t;

    // Tables as software wrote them
    logic [31:0] tenant_table [1024];
    bit tenant_known [1024];
    logic [127:0] bucket_table [1024];
    bit bucket_known [1024];
    logic [83:0] profile_table [64];
    bit profile_known [64];
    logic [19:0] meter_tc [4096];
    logic [19:0] meter_tp [4096];
    logic [23:0] meter_last [4096];
    bit meter_known [4096];
    bit meter_stale [4096];
    logic [3:0] tick_shift;
    logic [3:0] region_log2;
    bit config_known;

    // Descriptors accepted since the core reset
    logic [159:0] desc_data [$];
    longint desc_cycle [$];
    longint next_desc;

    // Verdicts
    logic [39:0] expected_verdict [$];
    longint expected_index [$];
    logic [39:0] observed_verdict [$];
    longint verdicts_total;
    longint verdicts_checked;
    longint ops_checked;
    longint colors [4];
    longint rule_hits;

    // Operations in slot order
    operation_t completed_ops [$];
    operation_t cut_off [$];
    bit op_pending;
    longint op_min_slot;
    bit op_lost;
    bit op_lost_in_core;

    bit failed;

    function new();
      for (int i = 0; i < 1024; i++) begin
        tenant_known[i] = 1'b0;
        bucket_known[i] = 1'b0;
        tenant_table[i] = '0;
        bucket_table[i] = '0;
      end
      for (int i = 0; i < 64; i++) begin
        profile_known[i] = 1'b0;
        profile_table[i] = '0;
      end
      for (int i = 0; i < 4096; i++) begin
        meter_known[i] = 1'b0;
        meter_stale[i] = 1'b0;
        meter_tc[i] = '0;
        meter_tp[i] = '0;
        meter_last[i] = '0;
      end
      for (int i = 0; i < 4; i++) begin
        colors[i] = 0;
      end
      tick_shift = 4'd8;
      region_log2 = 4'd9;
      config_known = 1'b0;
      next_desc = 0;
      verdicts_total = 0;
      verdicts_checked = 0;
      ops_checked = 0;
      rule_hits = 0;
      op_pending = 1'b0;
      op_min_slot = 0;
      op_lost = 1'b0;
      op_lost_in_core = 1'b0;
      failed = 1'b0;
    endfunction

    // Stop the run on the first mismatch
    function void fail(input string message);
      failed = 1'b1;
      $display("BENCH FAIL %s", message);
      $error("%s", message);
    endfunction

    // CRC of the 114-bit key, first bit K[113]
    function logic [15:0] crc16(input logic [113:0] key, input logic [15:0] poly);
      logic [15:0] crc;
      logic feedback;
      crc = '0;
      for (int i = 113; i >= 0; i--) begin
        feedback = key[i] ^ crc[15];
        crc = crc << 1;
        if (feedback) begin
          crc = crc ^ poly;
        end
      end
      return crc;
    endfunction

    function logic [13:0] crc14(input logic [113:0] key, input logic [13:0] poly);
      logic [13:0] crc;
      logic feedback;
      crc = '0;
      for (int i = 113; i >= 0; i--) begin
        feedback = key[i] ^ crc[13];
        crc = crc << 1;
        if (feedback) begin
          crc = crc ^ poly;
        end
      end
      return crc;
    endfunction

    // Zero the fields that the wildcard mask names
    function logic [113:0] make_key(input logic [9:0] tenant, input logic [103:0] tuple, input logic [4:0] mask);
      logic [103:0] masked;
      masked = tuple;
      if (mask[0]) masked[103:72] = '0;
      if (mask[1]) masked[71:40] = '0;
      if (mask[2]) masked[39:24] = '0;
      if (mask[3]) masked[23:8] = '0;
      if (mask[4]) masked[7:0] = '0;
      return {tenant, masked};
    endfunction

    function logic [13:0] signature(input logic [113:0] key);
      logic [13:0] value;
      value = crc14(key, 14'h0805);
      if (value == 14'd0) begin
        value = 14'd1;
      end
      return value;
    endfunction

    // Bucket numbers of both halves, half 1 numbered from 512
    function void bucket_numbers(input logic [113:0] key, input logic [8:0] base, input logic [3:0] log2_size,
                                 output int half0, output int half1);
      int size_mask;
      size_mask = (1 << ((log2_size > 4'd9) ? 9 : int'(log2_size))) - 1;
      half0 = (int'(base) + (int'(crc16(key, 16'h1021)) & size_mask)) % 512;
      half1 = 512 + (int'(base) + (int'(crc16(key, 16'h8005)) & size_mask)) % 512;
    endfunction

    // Lookup against the tables in force at the current slot
    function bit lookup(input logic [159:0] data, output logic [11:0] meter, output logic [5:0] profile_index,
                        output bit hit, output string why);
      logic [9:0] tenant;
      logic [31:0] entry;
      logic [113:0] key;
      logic [13:0] sig;
      int buckets [2];
      logic [31:0] way;
      tenant = data[113:104];
      why = "";
      hit = 1'b0;
      meter = '0;
      profile_index = '0;
      if (!config_known) begin
        why = "configuration undefined after a lost CONFIG write";
        return 1'b0;
      end
      if (!tenant_known[tenant]) begin
        why = $sformatf("tenant %0d not written", tenant);
        return 1'b0;
      end
      entry = tenant_table[tenant];
      key = make_key(tenant, data[103:0], entry[4:0]);
      sig = signature(key);
      bucket_numbers(key, entry[13:5], region_log2, buckets[0], buckets[1]);
      for (int half = 0; half < 2; half++) begin
        if (!bucket_known[buckets[half]]) begin
          why = $sformatf("bucket %0d not written", buckets[half]);
          return 1'b0;
        end
      end
      for (int half = 0; half < 2 && !hit; half++) begin
        for (int k = 0; k < 4 && !hit; k++) begin
          way = bucket_table[buckets[half]][32*k +: 32];
          if (way[13:0] == sig) begin
            hit = 1'b1;
            meter = way[25:14];
            profile_index = way[31:26];
          end
        end
      end
      if (!hit) begin
        meter = entry[25:14];
        profile_index = entry[31:26];
      end
      return 1'b1;
    endfunction

    function logic [23:0] tick_of(input longint cycle);
      return 24'((cycle >> tick_shift) & 64'hFFFFFF);
    endfunction

    // Two-rate three-color update, color-blind, exact arithmetic
    function logic [1:0] meter_update(input int meter, input logic [83:0] profile, input logic [13:0] length,
                                      input logic [23:0] tick);
      longint cir;
      longint pir;
      longint cbs;
      longint pbs;
      longint elapsed;
      longint tc;
      longint tp;
      logic [1:0] color;
      cir = longint'(profile[21:0]);
      pir = longint'(profile[43:22]);
      cbs = longint'(profile[63:44]);
      pbs = longint'(profile[83:64]);
      elapsed = longint'(24'(tick - meter_last[meter]));
      tc = longint'(meter_tc[meter]) + cir * elapsed;
      tp = longint'(meter_tp[meter]) + pir * elapsed;
      if (tc > cbs) tc = cbs;
      if (tp > pbs) tp = pbs;
      if (tp < longint'(length)) begin
        color = 2'd2;
      end else if (tc < longint'(length)) begin
        color = 2'd1;
        tp = tp - longint'(length);
      end else begin
        color = 2'd0;
        tc = tc - longint'(length);
        tp = tp - longint'(length);
      end
      meter_tc[meter] = 20'(tc);
      meter_tp[meter] = 20'(tp);
      meter_last[meter] = tick;
      return color;
    endfunction

    // Expected verdict of one descriptor
    function void expect_descriptor(input longint number);
      logic [159:0] data;
      logic [11:0] meter;
      logic [5:0] profile_index;
      logic [83:0] profile;
      logic [1:0] color;
      logic [23:0] tick;
      bit hit;
      string why;
      data = desc_data[number];
      tick = tick_of(desc_cycle[number]);

      if (!lookup(data, meter, profile_index, hit, why)) begin
        fail($sformatf("bench setup: descriptor %0d (n=%0d) reaches state never written: %s", number,
                       desc_cycle[number], why));
        return;
      end
      if (!profile_known[profile_index]) begin
        fail($sformatf("bench setup: descriptor %0d uses profile %0d, never written", number, profile_index));
        return;
      end
      profile = profile_table[profile_index];
      if (!meter_known[meter]) begin
        fail($sformatf("bench setup: descriptor %0d uses meter %0d, not written since the core reset", number, meter));
        return;
      end
      if (meter_stale[meter]) begin
        fail($sformatf("bench setup: descriptor %0d uses meter %0d, not written since a TICK_SHIFT change", number,
                       meter));
        return;
      end
      color = meter_update(int'(meter), profile, data[127:114], tick);
      colors[color]++;
      if (hit) rule_hits++;
      expected_verdict.push_back({3'b000, hit, color, profile_index, meter, data[143:128]});
      expected_index.push_back(number);
    endfunction

    // Apply one completed operation at its slot
    // Result words carry zeros above each field
    function void apply_operation(input operation_t op);
      logic [127:0] want;
      bit check;
      int tenant;
      int bucket;
      int profile;
      int meter;
      logic [23:0] age;
      check = 1'b0;
      want = '0;
      tenant = op.index % 1024;
      bucket = op.index % 1024;
      profile = op.index % 64;
      meter = op.index % 4096;
      case (op.opcode)
        OP_TENANT_WR: begin
          tenant_table[tenant] = op.data[31:0];
          tenant_known[tenant] = 1'b1;
        end
        OP_TENANT_RD: begin
          check = tenant_known[tenant];
          want[31:0] = tenant_table[tenant];
        end
        OP_BUCKET_WR: begin
          bucket_table[bucket] = op.data;
          bucket_known[bucket] = 1'b1;
        end
        OP_BUCKET_RD: begin
          check = bucket_known[bucket];
          want = bucket_table[bucket];
        end
        OP_PROFILE_WR: begin
          profile_table[profile] = {op.data[115:96], op.data[83:64], op.data[53:32], op.data[21:0]};
          profile_known[profile] = 1'b1;
        end
        OP_PROFILE_RD: begin
          check = profile_known[profile];
          want[21:0] = profile_table[profile][21:0];
          want[53:32] = profile_table[profile][43:22];
          want[83:64] = profile_table[profile][63:44];
          want[115:96] = profile_table[profile][83:64];
        end
        OP_METER_WR: begin
          meter_tc[meter] = op.data[19:0];
          meter_tp[meter] = op.data[51:32];
          meter_last[meter] = op.tick;
          meter_known[meter] = 1'b1;
          meter_stale[meter] = 1'b0;
        end
        OP_METER_RD: begin
          check = meter_known[meter];
          want[19:0] = meter_tc[meter];
          want[51:32] = meter_tp[meter];
          want[87:64] = meter_last[meter];
          // After a TICK_SHIFT change a walker visit may have clamped the last tick to 2^23 ticks before its own
          // tick (specification, section Age clamp)
          age = 24'(op.tick - op.result[87:64]);
          if (check && meter_stale[meter] && op.result[87:64] !== meter_last[meter] && age >= CLAMP_AGE - CLAMP_SLACK
              && age <= CLAMP_AGE + CLAMP_AGE / 2 + CLAMP_SLACK) begin
            want[87:64] = op.result[87:64];
          end
        end
        OP_CONFIG_WR: begin
          // The tick jumps, so the meters' ticks as written are no longer ages
          if (op.strobe[0] && op.data[3:0] != tick_shift) begin
            for (int i = 0; i < 4096; i++) meter_stale[i] = meter_known[i];
          end
          if (op.strobe[0]) tick_shift = op.data[3:0];
          if (op.strobe[1]) region_log2 = op.data[11:8];
          if (op.strobe[1:0] == 2'b11) config_known = 1'b1;
        end
        default: begin
          fail($sformatf("bench: opcode %0d reached the model", op.opcode));
        end
      endcase
      if (check) begin
        ops_checked++;
        if (op.result !== want) begin
          $display("MISMATCH operation opcode=%0d index=%0d slot=%0d tick=%0d", op.opcode, op.index, op.slot,
                   op.tick);
          $display("  expected result %032h", want);
          $display("  seen     result %032h", op.result);
          fail($sformatf("operation %0d on index %0d returned a wrong result", op.opcode, op.index));
        end
      end
    endfunction

    // Compare expected and observed verdicts in order
    function void compare();
      logic [39:0] want;
      logic [39:0] seen;
      longint number;
      while (expected_verdict.size() > 0 && observed_verdict.size() > 0 && !failed) begin
        want = expected_verdict.pop_front();
        seen = observed_verdict.pop_front();
        number = expected_index.pop_front();
        verdicts_checked++;
        if (seen !== want) begin
          $display("MISMATCH verdict of descriptor %0d (accepted at n=%0d, data %040h)", number, desc_cycle[number],
                   desc_data[number]);
          $display("  expected tag=%04h meter=%0d profile=%0d color=%0d hit=%0d zero=%0d", want[15:0], want[27:16],
                   want[33:28], want[35:34], want[36], want[39:37]);
          $display("  seen     tag=%04h meter=%0d profile=%0d color=%0d hit=%0d zero=%0d", seen[15:0], seen[27:16],
                   seen[33:28], seen[35:34], seen[36], seen[39:37]);
          fail($sformatf("verdict of descriptor %0d differs: expected %010h, seen %010h", number, want, seen));
        end
      end
    endfunction

    // Advance the model as far as the known slot order allows
    function void advance();
      while (!failed) begin
        if (completed_ops.size() > 0 && completed_ops[0].slot <= next_desc) begin
          apply_operation(completed_ops.pop_front());
        end else if (next_desc < longint'(desc_data.size()) && !(op_pending && next_desc >= op_min_slot)) begin
          expect_descriptor(next_desc);
          next_desc++;
        end else begin
          break;
        end
      end
      compare();
    endfunction

    function void accept(input longint cycle, input logic [159:0] data);
      desc_data.push_back(data);
      desc_cycle.push_back(cycle);
    endfunction

    function void observe(input logic [39:0] verdict);
      verdicts_total++;
      if (verdicts_total > longint'(desc_data.size())) begin
        fail($sformatf("verdict %010h seen with no descriptor left to answer", verdict));
        return;
      end
      observed_verdict.push_back(verdict);
    endfunction

    function void op_begin(input longint count);
      op_pending = 1'b1;
      op_min_slot = count;
    endfunction

    // Entry of a table or meter write, as a number that differs between tables
    function int entry_of(input int opcode, input int index);
      case (opcode)
        OP_TENANT_WR: return index % 1024;
        OP_BUCKET_WR: return 1024 + index % 1024;
        OP_PROFILE_WR: return 2048 + index % 64;
        OP_METER_WR: return 4096 + index % 4096;
        OP_CONFIG_WR: return 8192;
        default: return -1;
      endcase
    endfunction

    // An AXI reset cut off the operation after the slave took it, so it runs in the core at an unknown slot before
    // the next operation, or may not run at all when it was not seen in the core. The entry it writes is unknown
    // until then, and stays unknown when the operation may not have run.
    function void op_abandon(input int opcode, input int index, input logic [127:0] data, input logic [3:0] strobe,
                             input bit taken, input bit in_core);
      operation_t op;
      bit changes;
      int entry;
      op_pending = 1'b0;
      entry = entry_of(opcode, index);
      if (!taken || entry < 0) return;
      case (opcode)
        OP_TENANT_WR: changes = !tenant_known[index % 1024] || tenant_table[index % 1024] !== data[31:0];
        OP_BUCKET_WR: changes = !bucket_known[index % 1024] || bucket_table[index % 1024] !== data;
        OP_PROFILE_WR: changes = !profile_known[index % 64] || profile_table[index % 64]
                                 !== {data[115:96], data[83:64], data[53:32], data[21:0]};
        OP_CONFIG_WR: changes = (strobe[0] && data[3:0] != tick_shift) || (strobe[1] && data[11:8] != region_log2);
        default: changes = 1'b1;
      endcase
      if (!changes) return;
      case (opcode)
        OP_TENANT_WR: tenant_known[index % 1024] = 1'b0;
        OP_BUCKET_WR: bucket_known[index % 1024] = 1'b0;
        OP_PROFILE_WR: profile_known[index % 64] = 1'b0;
        OP_METER_WR: meter_known[index % 4096] = 1'b0;
        default: config_known = 1'b0;
      endcase
      for (int i = cut_off.size() - 1; i >= 0; i--) begin
        if (entry_of(cut_off[i].opcode, cut_off[i].index) == entry) cut_off.delete(i);
      end

      // Settle table and CONFIG writes at the next operation. A meter write stamps the tick of a slot that is never
      // read back, so its meter stays unknown until written again.
      if (in_core && opcode != OP_METER_WR) begin
        op.opcode = opcode;
        op.index = index;
        op.data = data;
        op.strobe = strobe;
        op.resp = 2'b00;
        op.slot = 0;
        op.tick = '0;
        op.result = '0;
        cut_off.push_back(op);
      end
    endfunction

    function void op_complete(input int opcode, input int index, input logic [127:0] data, input logic [3:0] strobe,
                              input logic [1:0] resp, input longint slot, input logic [23:0] tick,
                              input logic [127:0] result, input longint cycle_start, input longint cycle_end,
                              input longint count_start, input longint count_end);
      operation_t op;
      longint low_cycle;
      longint high_cycle;
      logic [23:0] low_tick;
      logic [23:0] high_tick;
      op.opcode = opcode;
      op.index = index;
      op.data = data;
      op.strobe = strobe;
      op.resp = resp;
      op.slot = slot;
      op.tick = tick;
      op.result = result;
      op_pending = 1'b0;

      // A command still held on the AXI side at a core reset runs after it, one in the core is lost
      if (op_lost && resp == 2'b00 && !op_lost_in_core) begin
        op_lost = 1'b0;
        cycle_start = 0;
        count_start = 0;
      end
      if (op_lost) begin
        op_lost = 1'b0;
        if (resp != 2'b10) begin
          fail($sformatf("operation %0d in the core over a core reset ended with response %0d, not SLVERR", opcode,
                         resp));
          return;
        end
        // Its effect is undefined, so the entry must be written again before use
        case (opcode)
          OP_TENANT_WR: tenant_known[index % 1024] = 1'b0;
          OP_BUCKET_WR: bucket_known[index % 1024] = 1'b0;
          OP_PROFILE_WR: profile_known[index % 64] = 1'b0;
          OP_CONFIG_WR: config_known = 1'b0;
          default: ;
        endcase
        return;
      end
      if (resp != 2'b00) begin
        fail($sformatf("operation %0d on index %0d ended with response %0d", opcode, index, resp));
        return;
      end
      if (slot < count_start || slot > count_end) begin
        fail($sformatf("OP_SLOT %0d of operation %0d outside the %0d..%0d descriptors accepted while it ran", slot,
                       opcode, count_start, count_end));
        return;
      end

      // Bound the slot's W0 cycle by its neighbours and by the AXI write
      low_cycle = cycle_start;
      high_cycle = cycle_end;
      if (slot > 0 && desc_cycle[slot - 1] + 1 > low_cycle) low_cycle = desc_cycle[slot - 1] + 1;
      if (slot < longint'(desc_cycle.size()) && desc_cycle[slot] - 1 < high_cycle) high_cycle = desc_cycle[slot] - 1;
      low_tick = tick_of(low_cycle);
      high_tick = tick_of(high_cycle);
      if (low_cycle > high_cycle || tick < low_tick || tick > high_tick) begin
        fail($sformatf("OP_TICK %0d of operation %0d at slot %0d outside ticks %0d..%0d (cycles %0d..%0d)", tick,
                       opcode, slot, low_tick, high_tick, low_cycle, high_cycle));
        return;
      end
      while (cut_off.size() > 0) begin
        cut_off[0].slot = slot;
        completed_ops.push_back(cut_off.pop_front());
      end
      completed_ops.push_back(op);
    endfunction

    // Core reset: verdicts still due are lost, meters and time restart
    function void core_reset(input bit op_in_core);
      // The bench keeps an operation in flight over a reset off the entries that the traffic uses
      if (op_pending) begin
        op_lost = 1'b1;
        op_lost_in_core = op_in_core;
        op_pending = 1'b0;
      end
      advance();
      if (observed_verdict.size() > 0) begin
        fail("more verdicts than descriptors accepted before the core reset");
        return;
      end
      expected_verdict.delete();
      expected_index.delete();
      while (completed_ops.size() > 0) begin
        apply_operation(completed_ops.pop_front());
      end
      cut_off.delete();
      desc_data.delete();
      desc_cycle.delete();
      next_desc = 0;
      verdicts_total = 0;
      tick_shift = 4'd8;
      region_log2 = 4'd9;
      config_known = 1'b1;
      for (int i = 0; i < 4096; i++) begin
        meter_known[i] = 1'b0;
        meter_stale[i] = 1'b0;
      end
    endfunction

    // Every accepted descriptor answered and every operation placed
    function bit drained();
      return !op_pending && !op_lost && completed_ops.size() == 0 && next_desc == longint'(desc_data.size())
             && expected_verdict.size() == 0 && observed_verdict.size() == 0;
    endfunction

    function longint outstanding();
      return longint'(desc_data.size()) - verdicts_total;
    endfunction

  endclass

  reference_model model = new();

endmodule
