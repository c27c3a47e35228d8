// CRC-32 of the data bytes of one packet, eight bytes a cycle.
// Only whole words go round the one-cycle loop. A short last word takes four bytes in the
// loop cycle and its last three bytes in the cycle after, so the final value is registered
// two cycles after the last word.
module ing_crc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic        first,
  input  logic        last,
  input  logic [31:0] initial_value,
  input  logic [2:0]  bytes,
  input  logic [63:0] data,
  output logic        final_valid,
  output logic [31:0] final_value
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  function automatic logic [31:0] update(input logic [31:0] state, input logic [63:0] value,
                                         input int count);
    logic [31:0] next;
    next = state;
    for (int index = 0; index < 8 * count; index++) begin
      if (next[0] ^ value[index]) begin
        next = (next >> 1) ^ POLYNOMIAL;
      end else begin
        next = next >> 1;
      end
    end
    return next;
  endfunction

  // Each result bit is the parity of a fixed set of {data, state} bits, so it becomes one
  // balanced XOR tree instead of the bit-serial chain of the definition.
  function automatic logic [31:0][95:0] taps(input int count);
    logic [31:0][95:0] result;
    logic [95:0]       unit;
    logic [31:0]       column;
    result = '0;
    for (int input_bit = 0; input_bit < 96; input_bit++) begin
      unit = 96'd1 << input_bit;
      column = update(unit[31:0], unit[95:32], count);
      for (int output_bit = 0; output_bit < 32; output_bit++) begin
        result[output_bit][input_bit] = column[output_bit];
      end
    end
    return result;
  endfunction

  localparam logic [31:0][95:0] TAPS_EIGHT = taps(8);
  localparam logic [31:0][95:0] TAPS_FOUR = taps(4);
  localparam logic [31:0][95:0] TAPS_TWO = taps(2);
  localparam logic [31:0][95:0] TAPS_ONE = taps(1);

  function automatic logic [31:0] apply(input logic [31:0][95:0] matrix, input logic [31:0] state,
                                        input logic [63:0] value);
    logic [31:0] result;
    for (int output_bit = 0; output_bit < 32; output_bit++) begin
      result[output_bit] = ^({value, state} & matrix[output_bit]);
    end
    return result;
  endfunction

  // Loop register
  logic [31:0] state;
  logic [31:0] base;
  logic        whole;
  logic        rest_pending;
  logic [1:0]  rest_count;
  logic [23:0] rest_data;

  assign base = first ? initial_value : state;
  assign whole = bytes == 3'd7;

  always_ff @(posedge clk) begin
    if (valid) begin
      if (whole) begin
        state <= apply(TAPS_EIGHT, base, data);
      end else if (bytes >= 3'd3) begin
        state <= apply(TAPS_FOUR, base, data);
      end else begin
        state <= base;
      end
      rest_data <= bytes >= 3'd3 ? data[55:32] : data[23:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rest_pending <= 1'b0;
      rest_count <= 2'd0;
      final_valid <= 1'b0;
    end else begin
      rest_pending <= valid && last;
      rest_count <= 2'(bytes + 3'd1);
      final_valid <= rest_pending;
    end
  end

  // Remaining bytes of a short last word
  logic [31:0] after_two;
  logic [31:0] after_rest;

  assign after_two = rest_count[1] ? apply(TAPS_TWO, state, {40'd0, rest_data}) : state;

  always_comb begin
    after_rest = after_two;
    if (rest_count[0]) begin
      after_rest = apply(TAPS_ONE, after_two, {56'd0, rest_count[1] ? rest_data[23:16] : rest_data[7:0]});
    end
  end

  always_ff @(posedge clk) begin
    if (rest_pending) begin
      final_value <= after_rest;
    end
  end

endmodule
