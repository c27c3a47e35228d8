// Receive port register, start detection, delimiter decode, lane alignment and FCS removal.
// Frames that start in lane 4 are shifted by four bytes, so every aligned word holds eight
// bytes of the frame. The stage after the alignment keeps one word back, so that the last
// four bytes of a packet (FCS or mCRC) leave as a separate field with the last data word.
module ing_rx
  import tsn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] pcs_rxd,
  input  logic [7:0]  pcs_rxc,

  output logic        start_seen,

  output logic        packet_new,
  output logic [1:0]  packet_type,
  output logic [1:0]  packet_frame,
  output logic [1:0]  packet_fragment,
  output logic [15:0] tag_type,
  output logic [2:0]  tag_priority,
  output logic [11:0] tag_vid,

  output logic        align_valid,
  output logic        align_first,
  output logic [47:0] align_data,
  output logic [1:0]  align_type_high,

  output logic        data_valid,
  output logic        data_first,
  output logic        data_last,
  output logic [2:0]  data_bytes,
  output logic [63:0] data_word,
  output logic        data_bad,
  output logic [31:0] data_fcs
);

  localparam logic [1:0] PACKET_NONE = 2'd0;
  localparam logic [1:0] PACKET_EXPRESS = 2'd1;
  localparam logic [1:0] PACKET_START = 2'd2;
  localparam logic [1:0] PACKET_CONTINUATION = 2'd3;

  // Receive port register
  logic [63:0] raw_data;
  logic [7:0]  raw_ctrl;
  logic [63:0] previous_data;
  logic [7:0]  previous_ctrl;
  logic [31:0] earlier_data;
  logic [3:0]  earlier_ctrl;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_ctrl <= 8'hFF;
      previous_ctrl <= 8'hFF;
      earlier_ctrl <= 4'hF;
    end else begin
      raw_ctrl <= pcs_rxc;
      previous_ctrl <= raw_ctrl;
      earlier_ctrl <= previous_ctrl[7:4];
    end
  end

  always_ff @(posedge clk) begin
    raw_data <= pcs_rxd;
    previous_data <= raw_data;
    earlier_data <= previous_data[63:32];
  end

  // Aligned word and holdback registers
  logic        word_valid;
  logic        word_first;
  logic        word_end;
  logic        word_bad;
  logic [3:0]  word_count;
  logic [63:0] word_data;
  logic        held_valid;

  // Start detection
  logic start_lane0;
  logic start_lane4;
  logic delimiter_wait;
  logic delimiter_late;
  logic late_wait;
  logic in_frame;
  logic offset4;
  logic offset8;
  logic offset12;
  logic tag_offset4;
  logic tag_offset8;
  logic tag_offset12;

  assign start_lane0 = raw_ctrl[0] && raw_data[7:0] == XGMII_START;
  assign start_lane4 = raw_ctrl[4] && raw_data[39:32] == XGMII_START && !start_lane0;

  // Delimiter decode
  logic [7:0] smd;
  logic [7:0] smd_before;
  logic       decode;
  logic [1:0] decoded_type;
  logic [1:0] decoded_frame;
  logic [1:0] decoded_fragment;
  logic       smd_is_count;
  logic [1:0] smd_count;
  logic       before_is_continuation;
  logic [1:0] before_count;

  assign decode = start_lane0 || delimiter_wait;

  assign smd = delimiter_wait ? raw_data[31:24] : raw_data[63:56];
  assign smd_before = delimiter_wait ? raw_data[23:16] : raw_data[55:48];

  always_comb begin
    smd_is_count = 1'b1;
    smd_count = 2'd0;
    case (smd)
      SMD_S0: smd_count = 2'd0;
      SMD_S1: smd_count = 2'd1;
      SMD_S2: smd_count = 2'd2;
      SMD_S3: smd_count = 2'd3;
      default: smd_is_count = 1'b0;
    endcase
    before_is_continuation = 1'b1;
    before_count = 2'd0;
    case (smd_before)
      SMD_C0: before_count = 2'd0;
      SMD_C1: before_count = 2'd1;
      SMD_C2: before_count = 2'd2;
      SMD_C3: before_count = 2'd3;
      default: before_is_continuation = 1'b0;
    endcase
    decoded_type = PACKET_NONE;
    decoded_frame = smd_count;
    decoded_fragment = 2'd0;
    if (smd_before == PREAMBLE && smd == SMD_E) begin
      decoded_type = PACKET_EXPRESS;
    end else if (smd_before == PREAMBLE && smd_is_count) begin
      decoded_type = PACKET_START;
    end else if (before_is_continuation && smd_is_count) begin
      decoded_type = PACKET_CONTINUATION;
      decoded_frame = before_count;
      decoded_fragment = smd_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      packet_new <= 1'b0;
      packet_type <= PACKET_NONE;
      packet_frame <= 2'd0;
      packet_fragment <= 2'd0;
    end else begin
      start_seen <= start_lane0 || start_lane4;
      packet_new <= decode && decoded_type != PACKET_NONE;
      if (decode) begin
        packet_type <= decoded_type;
        packet_frame <= decoded_frame;
        packet_fragment <= decoded_fragment;
      end
    end
  end

  // Lane alignment
  logic [63:0] aligned_data;
  logic [7:0]  aligned_ctrl;
  logic [3:0]  end_count;
  logic        end_found;
  logic [7:0]  end_character;
  logic        line_drop;
  logic        first_pending;

  always_comb begin
    aligned_data = raw_data;
    aligned_ctrl = raw_ctrl;
    if (offset4) begin
      aligned_data = {raw_data[31:0], previous_data[63:32]};
      aligned_ctrl = {raw_ctrl[3:0], previous_ctrl[7:4]};
    end else if (offset8) begin
      aligned_data = previous_data;
      aligned_ctrl = previous_ctrl;
    end else if (offset12) begin
      aligned_data = {previous_data[31:0], earlier_data};
      aligned_ctrl = {previous_ctrl[3:0], earlier_ctrl};
    end
  end

  // Tag bytes 12 to 15: type, then priority and VLAN ID around the DEI bit, which we drop. The
  // lookup key is formed from them in the same cycle, so they have copies of the offsets of their
  // own, away from the load of the aligned word.
  always_comb begin
    tag_type = raw_data[47:32];
    tag_priority = raw_data[55:53];
    tag_vid = {raw_data[51:48], raw_data[63:56]};
    if (tag_offset4) begin
      tag_type = raw_data[15:0];
      tag_priority = raw_data[23:21];
      tag_vid = {raw_data[19:16], raw_data[31:24]};
    end else if (tag_offset8) begin
      tag_type = previous_data[47:32];
      tag_priority = previous_data[55:53];
      tag_vid = {previous_data[51:48], previous_data[63:56]};
    end else if (tag_offset12) begin
      tag_type = previous_data[15:0];
      tag_priority = previous_data[23:21];
      tag_vid = {previous_data[19:16], previous_data[31:24]};
    end
  end

  always_comb begin
    end_count = 4'd8;
    end_found = 1'b0;
    end_character = XGMII_TERMINATE;
    for (int lane = 7; lane >= 0; lane--) begin
      if (aligned_ctrl[lane]) begin
        end_count = 4'(lane);
        end_found = 1'b1;
        end_character = aligned_data[8 * lane +: 8];
      end
    end
  end

  // A Start that the aligned word does not reach yet ends the frame at once, unless the frame's
  // own end is still on its way (in the upper half of the previous word, for offset 12)
  assign line_drop = in_frame && !end_found
                     && ((offset8 && (start_lane0 || start_lane4))
                         || (offset12 && (start_lane0 || start_lane4) && previous_ctrl[7:4] == 4'd0)
                         || (offset4 && start_lane4));

  // The reassembly needs its verdict on a packet before the next one begins. A Start that
  // follows the end too closely for that (its frame was aligned late, or its last word needs a
  // tail cycle) is taken one word later.
  logic end_now;
  logic tail_now;
  logic late_lane0;
  logic late_lane4;
  logic late;

  assign end_now = in_frame && (end_found || line_drop);
  assign tail_now = (end_found && end_count > 4'd4) || !(held_valid || (word_valid && !word_end));
  assign late_lane0 = start_lane0
                      && ((word_valid && word_end && (!held_valid || word_count > 4'd4)) || end_now);
  assign late_lane4 = start_lane4 && end_now && tail_now;
  assign late = delimiter_wait ? delimiter_late || end_now : late_lane0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delimiter_wait <= 1'b0;
      delimiter_late <= 1'b0;
      late_wait <= 1'b0;
      in_frame <= 1'b0;
      offset4 <= 1'b0;
      offset8 <= 1'b0;
      offset12 <= 1'b0;
      tag_offset4 <= 1'b0;
      tag_offset8 <= 1'b0;
      tag_offset12 <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      delimiter_wait <= start_lane4;
      delimiter_late <= late_lane4;
      late_wait <= 1'b0;
      if (in_frame && (end_found || line_drop)) begin
        in_frame <= 1'b0;
      end
      if (in_frame) begin
        first_pending <= 1'b0;
      end
      if (decode && decoded_type != PACKET_NONE) begin
        in_frame <= !late;
        late_wait <= late;
        offset4 <= delimiter_wait && !late;
        offset8 <= !delimiter_wait && late;
        offset12 <= delimiter_wait && late;
        tag_offset4 <= delimiter_wait && !late;
        tag_offset8 <= !delimiter_wait && late;
        tag_offset12 <= delimiter_wait && late;
        first_pending <= 1'b1;
      end
      if (late_wait) begin
        in_frame <= 1'b1;
      end
    end
  end

  // Aligned word register

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_end <= 1'b0;
      word_bad <= 1'b0;
      word_count <= 4'd0;
    end else begin
      word_valid <= in_frame;
      word_first <= in_frame && first_pending;
      word_end <= end_found || line_drop;
      word_bad <= (end_found && end_character != XGMII_TERMINATE) || line_drop;
      word_count <= line_drop ? 4'd4 : end_count;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= aligned_data;
  end

  assign align_valid = word_valid;
  assign align_first = word_first;
  assign align_data = word_data[47:0];
  assign align_type_high = word_data[51:50];

  // FCS holdback
  logic        held_first;
  logic [63:0] held_data;
  logic        tail_valid;
  logic        tail_bad;
  logic [2:0]  tail_bytes;
  logic [31:0] tail_fcs;
  logic [127:0] window;
  logic [31:0] window_fcs;
  logic        full_word;
  logic        end_word;

  assign full_word = word_valid && !word_end;
  assign end_word = word_valid && word_end;
  assign window = {word_data, held_data};
  assign window_fcs = 32'(window >> (8 * (4 + 32'(word_count))));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_first <= 1'b0;
      tail_valid <= 1'b0;
      tail_bad <= 1'b0;
      tail_bytes <= 3'd0;
    end else begin
      tail_valid <= 1'b0;
      if (full_word) begin
        held_valid <= 1'b1;
        held_first <= word_first;
      end
      if (end_word) begin
        held_valid <= 1'b0;
        held_first <= !held_valid;
        tail_valid <= !held_valid || word_count > 4'd4;
        tail_bad <= word_bad || !held_valid;
        tail_bytes <= held_valid ? 3'(word_count - 4'd5) : 3'd0;
      end
    end
  end

  // The end word stays in the holding register when its last bytes need a tail cycle
  always_ff @(posedge clk) begin
    if (word_valid) begin
      held_data <= word_data;
    end
    if (end_word) begin
      tail_fcs <= window_fcs;
    end
  end

  // Data stage output
  always_comb begin
    data_valid = 1'b0;
    data_first = held_first;
    data_last = 1'b0;
    data_bytes = 3'd7;
    data_word = held_data;
    data_bad = word_bad;
    data_fcs = window_fcs;
    if (tail_valid) begin
      data_valid = 1'b1;
      data_last = 1'b1;
      data_bytes = tail_bytes;
      data_bad = tail_bad;
      data_fcs = tail_fcs;
    end else if (held_valid && word_valid) begin
      data_valid = 1'b1;
      data_last = word_end && word_count <= 4'd4;
      data_bytes = data_last ? 3'(word_count + 4'd3) : 3'd7;
    end
  end

endmodule
