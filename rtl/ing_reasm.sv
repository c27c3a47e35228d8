// Reassembly of preemptable frames and the receive checks of every packet.
// We keep the context of one open preemptable frame (counts, CRC, holding bytes) and join
// its fragments into one byte stream while express frames pass. The last bytes of every
// packet wait two cycles for the CRC verdict, which tells an FCS from an mCRC, and then
// become the frame's LAST word or the holding bytes of a continued fragment. An errored or
// timed-out preemptable frame is closed by a one-byte LAST word with ERROR.
module ing_reasm (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] cfg_reasm_timeout,

  input  logic [1:0]  packet_type,
  input  logic [1:0]  packet_frame,
  input  logic [1:0]  packet_fragment,
  input  logic        align_valid,
  input  logic        align_first,

  input  logic        data_valid,
  input  logic        data_first,
  input  logic        data_last,
  input  logic [2:0]  data_bytes,
  input  logic [63:0] data_word,
  input  logic        data_bad,
  input  logic [31:0] data_fcs,

  output logic        out_valid,
  output logic        out_express,
  output logic        out_last,
  output logic [2:0]  out_bytes,
  output logic        out_error,
  output logic [63:0] out_data,

  output logic        fcs_error,
  output logic        fragment_error,
  output logic        timeout
);

  localparam logic [1:0] PACKET_EXPRESS = 2'd1;
  localparam logic [1:0] PACKET_START = 2'd2;
  localparam logic [1:0] PACKET_CONTINUATION = 2'd3;

  logic packet_begin;

  assign packet_begin = align_valid && align_first;

  // Context of the open preemptable frame
  logic        open;
  logic [1:0]  context_frame;
  logic [1:0]  context_fragment;
  logic [31:0] context_crc;
  logic [55:0] context_hold;
  logic [2:0]  context_hold_count;

  // Current packet
  logic        current_express;
  logic        current_continuation;
  logic        current_discard;
  logic [2:0]  shift;
  logic [55:0] hold;
  logic        preempt_busy;

  // Bytes waiting for the verdict
  logic        remainder_wait;
  logic [63:0] remainder_data;
  logic [3:0]  remainder_count;
  logic        remainder_express;
  logic        remainder_start;
  logic        remainder_bad;
  logic [31:0] remainder_fcs;

  // CRC
  logic        crc_valid;
  logic        crc_final_valid;
  logic [31:0] crc_final;

  assign crc_valid = data_valid && !current_discard;

  ing_crc u_crc (
    .clk(clk),
    .rst_n(rst_n),
    .valid(crc_valid),
    .first(data_first),
    .last(data_last),
    .initial_value(current_continuation ? context_crc : 32'hFFFFFFFF),
    .bytes(data_bytes),
    .data(data_word),
    .final_valid(crc_final_valid),
    .final_value(crc_final)
  );

  // Verdict
  logic        fcs_match;
  logic        mcrc_match;
  logic        verdict_emit;
  logic        verdict_last;
  logic        verdict_error;
  logic        verdict_close;
  logic        verdict_continue;

  assign fcs_match = remainder_fcs == ~crc_final;
  assign mcrc_match = (remainder_fcs ^ 32'hFFFF0000) == ~crc_final;

  always_comb begin
    verdict_emit = 1'b0;
    verdict_last = 1'b1;
    verdict_error = remainder_bad || !fcs_match;
    verdict_close = 1'b0;
    verdict_continue = 1'b0;
    if (crc_final_valid) begin
      if (remainder_express) begin
        verdict_emit = 1'b1;
      end else if (!remainder_bad && !fcs_match && mcrc_match) begin
        verdict_continue = 1'b1;
        verdict_emit = remainder_count == 4'd8;
        verdict_last = 1'b0;
        verdict_error = 1'b0;
      end else begin
        verdict_emit = 1'b1;
        verdict_close = 1'b1;
      end
    end
  end

  // Context after this cycle's verdict
  logic        open_after;
  logic [1:0]  fragment_after;
  logic [55:0] hold_after;
  logic [2:0]  hold_count_after;

  always_comb begin
    open_after = open && !verdict_close;
    fragment_after = context_fragment;
    hold_after = context_hold;
    hold_count_after = context_hold_count;
    if (verdict_continue) begin
      fragment_after = remainder_start ? 2'd0 : context_fragment + 2'd1;
      hold_count_after = remainder_count[2:0];
      hold_after = remainder_data[55:0] & 56'((64'd1 << (8 * 32'(hold_count_after))) - 64'd1);
    end
  end

  // Packet checks
  // A packet that begins in the cycle in which the timeout fires meets no open frame, as in
  // the cycles after it, and the timeout's abort word takes the packet's first slot.
  logic continuation_good;
  logic abort_start;
  logic abort_continuation;
  logic timeout_fire;
  logic timeout_pending;
  logic open_kept;
  logic [15:0] idle_cycles;

  assign timeout_fire = open_after && !preempt_busy && cfg_reasm_timeout != 16'd0
                        && idle_cycles == cfg_reasm_timeout;
  assign open_kept = open_after && !timeout_fire;
  assign continuation_good = open_kept && packet_frame == context_frame
                             && packet_fragment == fragment_after;
  assign abort_start = packet_begin && packet_type == PACKET_START && open_kept;
  assign abort_continuation = packet_begin && packet_type == PACKET_CONTINUATION
                              && open_kept && !continuation_good;

  // Join of the fragment bytes
  logic [127:0] joined_wide;
  logic [63:0]  joined;
  logic [63:0]  upper_bytes;
  logic [3:0]   total_bytes;
  logic         join_emit;

  assign joined_wide = ({64'd0, data_word} << (8 * 32'(shift))) | {72'd0, hold};
  assign joined = joined_wide[63:0];
  assign upper_bytes = joined_wide[127:64];
  assign total_bytes = 4'(shift) + 4'(data_bytes) + 4'd1;
  assign join_emit = crc_valid && (!data_last || total_bytes > 4'd8);

  // An abort word goes into the first slot of a packet or any other slot without data
  logic abort_emit;
  logic slot_free;

  assign slot_free = !join_emit && !packet_begin && !remainder_wait;
  assign abort_emit = abort_start || abort_continuation || ((timeout_pending || timeout_fire) && packet_begin)
                      || (timeout_pending && slot_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      context_frame <= 2'd0;
      context_fragment <= 2'd0;
      context_hold_count <= 3'd0;
      current_express <= 1'b0;
      current_continuation <= 1'b0;
      current_discard <= 1'b1;
      shift <= 3'd0;
      preempt_busy <= 1'b0;
      remainder_wait <= 1'b0;
      timeout_pending <= 1'b0;
      idle_cycles <= 16'd0;
    end else begin
      open <= open_kept && !abort_continuation;
      context_fragment <= fragment_after;
      context_hold_count <= hold_count_after;
      remainder_wait <= crc_valid && data_last;

      if (open_after && !preempt_busy) begin
        idle_cycles <= idle_cycles + 16'd1;
      end else begin
        idle_cycles <= 16'd0;
      end
      if (timeout_fire && !packet_begin) begin
        timeout_pending <= 1'b1;
      end else if (abort_emit) begin
        timeout_pending <= 1'b0;
      end

      if (crc_final_valid && !remainder_express) begin
        preempt_busy <= 1'b0;
      end

      if (packet_begin) begin
        current_express <= packet_type == PACKET_EXPRESS;
        current_continuation <= packet_type == PACKET_CONTINUATION;
        current_discard <= packet_type == PACKET_CONTINUATION && !continuation_good;
        shift <= packet_type == PACKET_CONTINUATION ? hold_count_after : 3'd0;
        if (packet_type == PACKET_START) begin
          open <= 1'b1;
          context_frame <= packet_frame;
          preempt_busy <= 1'b1;
        end
        if (packet_type == PACKET_CONTINUATION && continuation_good) begin
          preempt_busy <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (verdict_continue) begin
      context_crc <= crc_final;
    end
    context_hold <= hold_after;

    if (packet_begin) begin
      hold <= packet_type == PACKET_CONTINUATION ? hold_after : 56'd0;
    end else if (crc_valid) begin
      hold <= upper_bytes[55:0];
    end

    if (crc_valid && data_last) begin
      remainder_data <= total_bytes > 4'd8 ? upper_bytes : joined;
      remainder_count <= total_bytes > 4'd8 ? total_bytes - 4'd8 : total_bytes;
      remainder_express <= current_express;
      remainder_start <= !current_continuation;
      remainder_bad <= data_bad;
      remainder_fcs <= data_fcs;
    end
  end

  // Slot register and output register
  logic        slot_valid;
  logic        slot_express;
  logic        slot_last;
  logic [2:0]  slot_bytes;
  logic        slot_error;
  logic [63:0] slot_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_express <= 1'b0;
      slot_last <= 1'b0;
      slot_bytes <= 3'd0;
      slot_error <= 1'b0;
      out_valid <= 1'b0;
      out_express <= 1'b0;
      out_last <= 1'b0;
      out_bytes <= 3'd0;
      out_error <= 1'b0;
      fcs_error <= 1'b0;
      fragment_error <= 1'b0;
      timeout <= 1'b0;
    end else begin
      // The verdict slot follows the last word by two cycles, when no data or abort is due
      assert (!(verdict_emit && slot_valid));
      slot_valid <= join_emit || abort_emit;
      slot_express <= join_emit && current_express;
      slot_last <= !join_emit;
      slot_bytes <= join_emit ? 3'd7 : 3'd0;
      slot_error <= !join_emit;

      out_valid <= verdict_emit || slot_valid;
      out_express <= verdict_emit ? remainder_express : slot_express;
      out_last <= verdict_emit ? verdict_last : slot_last;
      out_bytes <= verdict_emit ? 3'(remainder_count - 4'd1) : slot_bytes;
      out_error <= verdict_emit ? verdict_last && verdict_error : slot_error;

      fcs_error <= crc_final_valid && !verdict_continue && !fcs_match;
      fragment_error <= abort_start
                        || (packet_begin && packet_type == PACKET_CONTINUATION && !continuation_good);
      timeout <= timeout_fire;
    end
  end

  always_ff @(posedge clk) begin
    slot_data <= joined;
    out_data <= verdict_emit ? remainder_data : slot_data;
  end

endmodule
