// CRC-32 of the transmitted data bytes, with the context of the open preemptable frame
module mm_tx_crc (
  input  logic        clk,
  input  logic [63:0] data,
  input  logic [3:0]  bytes,
  input  logic [63:0] head_data,
  input  logic [3:0]  head_bytes,
  input  logic        update,
  input  logic        init,
  input  logic        restore,
  input  logic        save,
  output logic [31:0] crc_last
);

  logic [31:0] crc;
  logic [31:0] saved_crc;
  logic [31:0] crc_full;
  logic [31:0] head_four;
  logic [31:0] head_after_four;
  logic [31:0] head_rest;
  logic [31:0] head_step [4];
  logic [31:0] head_term;
  logic [31:0] tail_term;
  logic [31:0] state_four;
  logic [31:0] state_after_four;
  logic [31:0] state_step [4];
  logic [31:0] state_term;

  // Reflected CRC-32 (polynomial 0x04C11DB7), LSB of byte 0 first
  function automatic logic [31:0] crc_bytes(input logic [31:0] state, input logic [63:0] value, input int count);
    logic [31:0] result;
    result = state;
    for (int bit_index = 0; bit_index < 8 * count; bit_index++) begin
      result = (result >> 1) ^ ((result[0] ^ value[bit_index]) ? 32'hEDB88320 : 32'h0);
    end
    return result;
  endfunction

  // Rows of the update matrices, so that every output bit is one balanced XOR tree
  function automatic logic [31:0] state_row(input int count, input int out_bit);
    logic [31:0] row;
    logic [31:0] column;
    for (int in_bit = 0; in_bit < 32; in_bit++) begin
      column = crc_bytes(32'd1 << in_bit, 64'd0, count);
      row[in_bit] = column[out_bit];
    end
    return row;
  endfunction

  function automatic logic [63:0] data_row(input int count, input int out_bit);
    logic [63:0] row;
    logic [31:0] column;
    for (int in_bit = 0; in_bit < 64; in_bit++) begin
      column = crc_bytes(32'd0, 64'd1 << in_bit, count);
      row[in_bit] = (in_bit < 8 * count) && column[out_bit];
    end
    return row;
  endfunction

  // Full word, four bytes, and one to three bytes
  for (genvar out_bit = 0; out_bit < 32; out_bit++) begin : g_matrix
    localparam logic [31:0] FULL_STATE = state_row(8, out_bit);
    localparam logic [63:0] FULL_DATA = data_row(8, out_bit);
    localparam logic [31:0] FOUR_STATE = state_row(4, out_bit);
    localparam logic [63:0] FOUR_DATA = data_row(4, out_bit);

    assign crc_full[out_bit] = ^(crc & FULL_STATE) ^ ^(data & FULL_DATA);
    assign head_four[out_bit] = ^(head_data & FOUR_DATA);
    assign state_four[out_bit] = ^(crc & FOUR_STATE);

    for (genvar count = 1; count < 4; count++) begin : g_count
      localparam logic [31:0] STEP_STATE = state_row(count, out_bit);
      localparam logic [63:0] STEP_DATA = data_row(count, out_bit);

      assign head_step[count][out_bit] = ^(head_after_four & STEP_STATE) ^ ^({32'd0, head_rest} & STEP_DATA);
      assign state_step[count][out_bit] = ^(state_after_four & STEP_STATE);
    end
  end

  // Data share of a last word of zero to seven bytes
  // The update is linear, so we take the data's share from the channel head one cycle early and
  // add only the state's share in the cycle of the FCS. Both run as four bytes or none, then up to
  // three.
  assign head_after_four = head_bytes[2] ? head_four : 32'd0;
  assign head_rest = head_bytes[2] ? head_data[63:32] : head_data[31:0];
  assign head_step[0] = head_after_four;
  assign head_term = head_step[head_bytes[1:0]];

  always_ff @(posedge clk) begin
    tail_term <= head_term;
  end

  // State share of the last word
  assign state_after_four = bytes[2] ? state_four : crc;
  assign state_step[0] = state_after_four;
  assign state_term = state_step[bytes[1:0]];

  assign crc_last = state_term ^ tail_term;

  // Running CRC and the context of the interrupted frame
  always_ff @(posedge clk) begin
    if (init) begin
      crc <= 32'hFFFFFFFF;
    end else if (restore) begin
      crc <= saved_crc;
    end else if (update) begin
      crc <= bytes[3] ? crc_full : crc_last;
    end
  end

  always_ff @(posedge clk) begin
    if (save) begin
      saved_crc <= crc;
    end
  end

endmodule
