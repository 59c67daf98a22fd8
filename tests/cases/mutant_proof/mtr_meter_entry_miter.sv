// Window entry against its reset mutant

module mtr_meter_entry_miter #(
  parameter int REFERENCE_CYCLES = 7,
  parameter bit REFER_ON_ALLOCATE = 1'b1
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        request_valid,
  input  logic [9:0]  request_meter,
  input  logic        lower_valid,
  input  logic        other_hit,
  input  logic        free,
  input  logic        tick_write,
  input  logic [23:0] tick_in,
  input  logic        bucket_write,
  input  logic [39:0] bucket_in
);

  // Mark the first clock edge
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Entry outputs
  logic        gold_valid, mutant_valid;
  logic        gold_settled, mutant_settled;
  logic        gold_settled_next, mutant_settled_next;
  logic [9:0]  gold_meter, mutant_meter;
  logic [23:0] gold_tick, mutant_tick;
  logic [39:0] gold_buckets, mutant_buckets;

  // Drive the entry as the window drives entry i
  // The other entries are not built here, so lower_valid stands for every lower entry being valid and
  // other_hit for a match in another entry. Match and allocation read the gold entry, whose outputs are
  // asserted equal to the mutant's.
  logic match;
  logic allocate;
  logic refer;

  assign match = request_valid & gold_valid & (gold_meter == request_meter);
  assign allocate = request_valid & ~(match | other_hit) & ~gold_valid & lower_valid;
  assign refer = REFER_ON_ALLOCATE ? (match | allocate) : match;

  // Build both entries
  mtr_meter_entry #(
    .REFERENCE_CYCLES(REFERENCE_CYCLES)
  ) u_gold (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .allocate(allocate),
    .refer(refer),
    .free(free),
    .meter_in(request_meter),
    .tick_write(tick_write),
    .tick_in(tick_in),
    .bucket_write(bucket_write),
    .bucket_in(bucket_in),
    .valid(gold_valid),
    .settled(gold_settled),
    .settled_next(gold_settled_next),
    .meter(gold_meter),
    .tick(gold_tick),
    .buckets(gold_buckets)
  );

  mtr_meter_entry_mutant #(
    .REFERENCE_CYCLES(REFERENCE_CYCLES)
  ) u_mutant (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .allocate(allocate),
    .refer(refer),
    .free(free),
    .meter_in(request_meter),
    .tick_write(tick_write),
    .tick_in(tick_in),
    .bucket_write(bucket_write),
    .bucket_in(bucket_in),
    .valid(mutant_valid),
    .settled(mutant_settled),
    .settled_next(mutant_settled_next),
    .meter(mutant_meter),
    .tick(mutant_tick),
    .buckets(mutant_buckets)
  );

  // Start both from reset with equal data registers
  // The meter, tick and bucket registers have no reset, so the two copies are given the same power-up value
  always_comb begin
    if (!started) begin
      start_in_reset: assume (!reset_n);
      start_meter: assume (gold_meter == mutant_meter);
      start_tick: assume (gold_tick == mutant_tick);
      start_buckets: assume (gold_buckets == mutant_buckets);
    end
  end

  // Compare every output after the first edge
  always_comb begin
    if (started) begin
      valid_equal: assert (gold_valid == mutant_valid);
      settled_equal: assert (gold_settled == mutant_settled);
      settled_next_equal: assert (gold_settled_next == mutant_settled_next);
      meter_equal: assert (gold_meter == mutant_meter);
      tick_equal: assert (gold_tick == mutant_tick);
      buckets_equal: assert (gold_buckets == mutant_buckets);
    end
  end

endmodule
