// CRC-32 of the transmitted data bytes, with the context of the open preemptable frame
//
// The running CRC moves one cycle ahead of the stage, over each full word that enters it. A short
// last word is taken in the stage, where the CRC still holds the words before it, from its data
// share and its state share side by side. Their first four bytes are run on the way in, so the
// stage only runs the last one to three bytes. The bits that the PTP correction changes are
// known only in the stage, so they are added two words later through the matrix of three full
// words, which is exact because the update is linear.
module mm_tx_crc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] data,
  input  logic [3:2]  bytes,
  input  logic [1:0]  stage_bytes,
  input  logic [63:0] change,
  input  logic [63:16] increment,
  input  logic        carry,
  input  logic        update,
  input  logic        init,
  input  logic        restore,
  input  logic        save,
  output logic [31:0] crc_last
);

  logic [31:0] crc;
  logic [31:0] crc_held;
  logic [31:0] crc_next;
  logic        took_init;
  logic        took_restore;
  logic        took_word;
  logic        took_save;
  logic [31:0] saved_crc;
  logic [63:0] change_held;
  logic [63:16] increment_held;
  logic        carry_held;
  logic [63:0] correction;
  logic [31:0] crc_full;
  logic [31:0] correction_term;
  logic [31:0] data_four;
  logic [31:0] data_after_four;
  logic [31:0] data_rest;
  logic [31:0] data_step [4];
  logic [31:0] data_term;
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
  function automatic logic [31:0] state_row(input int count, input logic [4:0] out_bit);
    logic [31:0] row;
    logic [31:0] column;
    for (int in_bit = 0; in_bit < 32; in_bit++) begin
      column = crc_bytes(32'd1 << in_bit, 64'd0, count);
      row[in_bit] = column[out_bit];
    end
    return row;
  endfunction

  function automatic logic [63:0] data_row(input int count, input logic [4:0] out_bit);
    logic [63:0] row;
    logic [31:0] column;
    for (int in_bit = 0; in_bit < 64; in_bit++) begin
      column = crc_bytes(32'd0, 64'd1 << in_bit, count);
      row[in_bit] = (in_bit < 8 * count) && column[out_bit];
    end
    return row;
  endfunction

  // A change of a word, as seen after the two words that follow it
  function automatic logic [63:0] correction_row(input logic [4:0] out_bit);
    logic [63:0] row;
    logic [31:0] column;
    for (int in_bit = 0; in_bit < 64; in_bit++) begin
      column = crc_bytes(crc_bytes(crc_bytes(32'd0, 64'd1 << in_bit, 8), 64'd0, 8), 64'd0, 8);
      row[in_bit] = column[out_bit];
    end
    return row;
  endfunction

  // Full word, four bytes, one to three bytes, and the correction
  for (genvar out_bit = 0; out_bit < 32; out_bit++) begin : g_matrix
    localparam logic [31:0] FULL_STATE = state_row(8, 5'(out_bit));
    localparam logic [63:0] FULL_DATA = data_row(8, 5'(out_bit));
    localparam logic [31:0] FOUR_STATE = state_row(4, 5'(out_bit));
    localparam logic [63:0] FOUR_DATA = data_row(4, 5'(out_bit));
    localparam logic [63:0] CORRECTION = correction_row(5'(out_bit));

    assign crc_full[out_bit] = ^(crc & FULL_STATE) ^ ^(data & FULL_DATA);
    assign correction_term[out_bit] = ^(correction & CORRECTION);
    assign data_four[out_bit] = ^(data & FOUR_DATA);
    assign state_four[out_bit] = ^(crc & FOUR_STATE);

    for (genvar count = 1; count < 4; count++) begin : g_count
      localparam logic [31:0] STEP_STATE = state_row(count, 5'(out_bit));
      localparam logic [63:0] STEP_DATA = data_row(count, 5'(out_bit));

      assign data_step[count][out_bit] = ^(data_after_four & STEP_STATE) ^ ^({32'd0, data_rest} & STEP_DATA);
      assign state_step[count][out_bit] = ^(state_after_four & STEP_STATE);
    end
  end

  // Shares of the data and the state in a last word of zero to seven bytes
  // The update is linear, so data and state are taken apart and added at the end. Both run as
  // four bytes or none on the way into the stage, then up to three in it. The CRC does not move
  // over a short word, so it is the same in both cycles. An mCRC and the FCS after a full last
  // word have no bytes, so they take the CRC as it stands.
  always_ff @(posedge clk) begin
    data_after_four <= bytes[2] ? data_four : 32'd0;
    data_rest <= bytes[2] ? data[63:32] : data[31:0];
    state_after_four <= bytes[2] ? state_four : crc;
  end

  assign data_step[0] = data_after_four;
  assign data_term = data_step[stage_bytes];
  assign state_step[0] = state_after_four;
  assign state_term = state_step[stage_bytes];

  assign crc_last = state_term ^ data_term;

  // Bits changed by the correction, with the carry that the channel head gave the high part
  always_ff @(posedge clk) begin
    change_held <= change;
    increment_held <= increment;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_held <= 1'b0;
    end else begin
      carry_held <= carry;
    end
  end

  assign correction = carry_held ? change_held ^ {increment_held, 16'd0} : change_held;

  // Running CRC and the context of the interrupted frame
  // Only full words move it, because a short word always ends the frame or its fragment. The
  // correction is left out of the FCS when the short last word comes less than three words after
  // it. Only a frame under 60 bytes can end there, because the correction field ends three words
  // or more before the last word of any longer frame.
  // The next value is registered in every cycle beside the old one, and the choice between them
  // a cycle later, so the late decisions of the selection only reach single flops.
  always_ff @(posedge clk) begin
    crc_next <= crc_full ^ correction_term;
    crc_held <= crc;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      took_init <= 1'b0;
      took_restore <= 1'b0;
      took_word <= 1'b0;
      took_save <= 1'b0;
    end else begin
      took_init <= init;
      took_restore <= restore;
      took_word <= update && !save && bytes[3];
      took_save <= save;
    end
  end

  always_comb begin
    if (took_init) begin
      crc = 32'hFFFFFFFF;
    end else if (took_restore) begin
      crc = saved_crc;
    end else if (took_word) begin
      crc = crc_next;
    end else begin
      crc = crc_held;
    end
  end

  always_ff @(posedge clk) begin
    if (took_save) begin
      saved_crc <= crc_held;
    end
  end

endmodule
