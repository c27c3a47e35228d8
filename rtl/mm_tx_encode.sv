// XGMII transmit encoder with the look-ahead stage and the transmit port register
//
// Each stage item (a Start with its delimiter, or a data word) becomes bytes of a 16-lane window
// at the frame's lane offset. Lanes 0 to 7 go to the port register, lanes 8 to 15 wait in the
// pending word for the next cycle, so a lane-4 frame and the FCS or mCRC after a last word can run
// into the following word. The carry of the PTP correction is the only signal from the channel
// head that reaches the port register, and it only flips bits at the end. At the end of every packet
// the deficit idle count picks how far the next Start must wait, which the selection reads before
// it pops a descriptor.
module mm_tx_encode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] eg_express_data,
  input  logic [63:0] eg_preempt_data,
  input  logic        data_express,
  input  logic        item_start,
  input  logic        item_lane4,
  input  logic        item_preemptable,
  input  logic        item_continuation,
  input  logic [1:0]  item_frame_count,
  input  logic [1:0]  item_fragment_count,
  input  logic        item_data,
  input  logic        item_last,
  input  logic [3:0]  item_bytes,
  input  logic        item_error,
  input  logic        item_truncated,
  input  logic        item_mcrc,
  input  logic [3:2]  word_size,
  input  logic        crc_update,
  input  logic        crc_init,
  input  logic        crc_restore,
  input  logic        crc_save,
  output logic [63:0] stage_word,
  input  logic [63:0] stage_corrected,
  input  logic [63:0] stage_change,
  input  logic [63:0] stage_increment,
  input  logic        low_carry,
  output logic        start_allowed,
  output logic        start_lane4,
  output logic [63:0] pcs_txd,
  output logic [7:0]  pcs_txc
);

  import tsn_pkg::*;

  // Gap value that holds the next Start back until the packet's end is known
  localparam logic [2:0] GAP_BLOCKED = 3'd7;

  logic [63:0] head_word;
  logic [63:0] stage_data;
  logic [31:0] crc_last;
  logic [31:0] fcs;
  logic        frame_lane4;
  logic [63:0] pending_data;
  logic [7:0]  pending_control;
  logic        pending_low;
  logic        pending_high;
  logic [2:0]  gap;
  logic [1:0]  deficit;
  logic [2:0]  deficit_sum;

  // Look-ahead stage
  assign head_word = data_express ? eg_express_data : eg_preempt_data;

  always_ff @(posedge clk) begin
    stage_data <= head_word;
  end

  assign stage_word = stage_data;

  // FCS and mCRC
  // A full last word is followed by an empty one, so the FCS always follows a short word.
  mm_tx_crc u_crc (
    .clk(clk),
    .rst_n(rst_n),
    .data(head_word),
    .bytes(word_size),
    .stage_bytes(item_bytes[1:0]),
    .change(stage_change),
    .increment(stage_increment[63:16]),
    .carry(low_carry),
    .update(crc_update),
    .init(crc_init),
    .restore(crc_restore),
    .save(crc_save),
    .crc_last(crc_last)
  );

  always_comb begin
    if (item_mcrc) begin
      fcs = {crc_last[31:16], ~crc_last[15:0]};
    end else if (item_error || item_truncated) begin
      fcs = crc_last;
    end else begin
      fcs = ~crc_last;
    end
  end

  // Preamble and delimiter
  logic [7:0] delimiter;
  logic [7:0] delimiter_prefix;
  logic [7:0] frame_code;
  logic [7:0] continuation_code;
  logic [7:0] fragment_code;
  logic [7:0] preamble [8];

  always_comb begin
    unique case (item_frame_count)
      2'd0: frame_code = SMD_S0;
      2'd1: frame_code = SMD_S1;
      2'd2: frame_code = SMD_S2;
      default: frame_code = SMD_S3;
    endcase
    unique case (item_frame_count)
      2'd0: continuation_code = SMD_C0;
      2'd1: continuation_code = SMD_C1;
      2'd2: continuation_code = SMD_C2;
      default: continuation_code = SMD_C3;
    endcase
    unique case (item_fragment_count)
      2'd0: fragment_code = FRAG_COUNT0;
      2'd1: fragment_code = FRAG_COUNT1;
      2'd2: fragment_code = FRAG_COUNT2;
      default: fragment_code = FRAG_COUNT3;
    endcase
  end

  always_comb begin
    if (item_continuation) begin
      delimiter_prefix = continuation_code;
      delimiter = fragment_code;
    end else begin
      delimiter_prefix = PREAMBLE;
      delimiter = item_preemptable ? frame_code : SMD_E;
    end
  end

  always_comb begin
    preamble[0] = XGMII_START;
    for (int index = 1; index < 6; index++) begin
      preamble[index] = PREAMBLE;
    end
    preamble[6] = delimiter_prefix;
    preamble[7] = delimiter;
  end

  // Window of 16 lanes, and the bits in it that the carry of the correction flips
  logic [7:0] window_byte [16];
  logic       window_control [16];
  logic [7:0] window_increment [16];

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      window_byte[lane] = XGMII_IDLE;
      window_control[lane] = 1'b1;
      window_increment[lane] = 8'd0;

      if (item_start) begin
        if (!item_lane4 && lane < 8) begin
          window_byte[lane] = preamble[lane];
          window_control[lane] = (lane == 0);
        end else if (item_lane4 && lane >= 4 && lane < 12) begin
          window_byte[lane] = preamble[lane - 4];
          window_control[lane] = (lane == 4);
        end
      end else if (item_data) begin
        if (!frame_lane4) begin
          {window_control[lane], window_byte[lane]} = data_lane(lane);
          window_increment[lane] = increment_lane(lane);
        end else if (lane >= 4) begin
          {window_control[lane], window_byte[lane]} = data_lane(lane - 4);
          window_increment[lane] = increment_lane(lane - 4);
        end
      end
    end
  end

  // Control flag and byte at a position counted from the first byte of the stage word
  function automatic logic [8:0] data_lane(input int position);
    logic [4:0] fcs_index;
    fcs_index = 5'(position) - {1'b0, item_bytes};
    if (position < 8 && (!item_last || 4'(position) < item_bytes)) begin
      return {1'b0, stage_corrected[8 * (position % 8) +: 8]};
    end else if (item_last && fcs_index < 5'd4) begin
      return {1'b0, fcs[8 * fcs_index[1:0] +: 8]};
    end else if (item_last && fcs_index == 5'd4) begin
      return {1'b1, XGMII_TERMINATE};
    end else begin
      return {1'b1, XGMII_IDLE};
    end
  endfunction

  function automatic logic [7:0] increment_lane(input int position);
    if (position < 8 && (!item_last || 4'(position) < item_bytes)) begin
      return stage_increment[8 * (position % 8) +: 8];
    end else begin
      return 8'd0;
    end
  endfunction

  // Port register and pending word
  // The carry of the correction picks between two finished words, because it comes last.
  logic [7:0] port_byte [8];
  logic [7:0] port_increment [8];
  logic       port_control [8];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (lane < 4 ? pending_low : pending_high) begin
        port_byte[lane] = pending_data[8 * lane +: 8];
        port_increment[lane] = 8'd0;
        port_control[lane] = pending_control[lane];
      end else begin
        port_byte[lane] = window_byte[lane];
        port_increment[lane] = window_increment[lane];
        port_control[lane] = window_control[lane];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pcs_txd <= {8{XGMII_IDLE}};
      pcs_txc <= 8'hFF;
      pending_low <= 1'b0;
      pending_high <= 1'b0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        pcs_txd[8 * lane +: 8] <= low_carry ? port_byte[lane] ^ port_increment[lane] : port_byte[lane];
        pcs_txc[lane] <= port_control[lane];
      end

      if (item_start) begin
        pending_low <= item_lane4;
        pending_high <= 1'b0;
      end else if (item_data) begin
        pending_low <= frame_lane4 || item_last;
        pending_high <= item_last;
      end else begin
        pending_low <= 1'b0;
        pending_high <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      pending_data[8 * lane +: 8] <= low_carry ? window_byte[lane + 8] ^ window_increment[lane + 8] : window_byte[lane + 8];
      pending_control[lane] <= window_control[lane + 8];
    end
  end

  // Frame lane offset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_lane4 <= 1'b0;
    end else if (item_start) begin
      frame_lane4 <= item_lane4;
    end
  end

  // Deficit idle count
  // A descriptor popped now has its Start two cycles later. The gap register holds by how many
  // 4-byte columns that Start would be early in lane 0, so 0 allows lane 0 and 1 allows lane 4.
  assign deficit_sum = {1'b0, deficit} + {1'b0, item_bytes[1:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= 3'd0;
      deficit <= 2'd0;
    end else if (item_start) begin
      gap <= GAP_BLOCKED;
    end else if (item_data && item_last) begin
      gap <= {2'd0, frame_lane4} + {1'b0, item_bytes[3:2]} + {2'd0, deficit_sum[2]};
      deficit <= deficit_sum[1:0];
    end else if (gap != GAP_BLOCKED) begin
      gap <= (gap > 3'd2) ? gap - 3'd2 : 3'd0;
    end
  end

  assign start_allowed = gap < 3'd2;
  assign start_lane4 = gap == 3'd1;

endmodule
