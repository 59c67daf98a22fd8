// Lookup CRC

module mtr_lookup_crc #(
  parameter int KEY_WIDTH = 114,
  parameter int CRC_WIDTH = 16,
  parameter logic [CRC_WIDTH-1:0] POLY = '0,
  parameter int RESULT_WIDTH = CRC_WIDTH
) (
  input  logic [KEY_WIDTH-1:0] key,
  output logic [RESULT_WIDTH-1:0] result
);

  // Divide a message by POLY, first bit at the top, from a zero remainder
  function automatic logic [CRC_WIDTH-1:0] remainder(input logic [KEY_WIDTH-1:0] message);
    logic [CRC_WIDTH-1:0] state;
    logic feedback;
    state = '0;
    for (int i = KEY_WIDTH - 1; i >= 0; i--) begin
      feedback = message[i] ^ state[CRC_WIDTH-1];
      state = {state[CRC_WIDTH-2:0], 1'b0} ^ (POLY & {CRC_WIDTH{feedback}});
    end
    return state;
  endfunction

  // List the key bits that reach each remainder bit
  // The remainder is linear in the key, so each bit is the parity of a fixed set of key bits.
  // Writing it that way gives balanced XOR trees, where the bit-serial loop maps to a chain.
  // Row j (KEY_WIDTH bits from bit j * KEY_WIDTH) is the tap set of result bit j. The rows are
  // kept in one flat vector because Icarus 13 cannot index a two-dimensional packed array in a
  // constant function or in a parameter.
  typedef logic [RESULT_WIDTH*KEY_WIDTH-1:0] taps_t;

  function automatic taps_t tap_matrix();
    taps_t taps;
    logic [CRC_WIDTH-1:0] column;
    for (int i = 0; i < KEY_WIDTH; i++) begin
      column = remainder(KEY_WIDTH'(1) << i);
      for (int j = 0; j < RESULT_WIDTH; j++) begin
        taps[j * KEY_WIDTH + i] = column[j];
      end
    end
    return taps;
  endfunction

  localparam taps_t TAPS = tap_matrix();

  // Reduce each tap set
  always_comb begin
    for (int j = 0; j < RESULT_WIDTH; j++) begin
      result[j] = ^(key & TAPS[j * KEY_WIDTH +: KEY_WIDTH]);
    end
  end

endmodule
