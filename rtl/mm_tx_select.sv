// Transmit selection between the express and the preemptable channel
//
// In every cycle we take an express descriptor or word, a preemptable descriptor or word, start a
// continuation of the open preemptable frame, end its fragment with an mCRC, or take nothing, and
// register the choice as the item of the look-ahead stage. Express frames go first and are never
// cut, a preemptable frame is cut at a word boundary once its fragment is long enough and enough
// of it remains, and a cut-through express frame is ended at its class's MAX_SDU.
module mm_tx_select #(
  parameter int TRAFFIC_CLASSES = 8,
  localparam int CLASS_BITS = $clog2(TRAFFIC_CLASSES)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        eg_express_valid,
  input  logic [63:0] eg_express_data,
  input  logic [7:0]  eg_express_ctrl,
  output logic        tx_express_pop,
  input  logic        eg_express_loading,
  output logic        tx_express_blocked,
  output logic [5:0]  tx_cut_words,
  input  logic        eg_preempt_short,
  input  logic        eg_preempt_valid,
  input  logic [63:0] eg_preempt_data,
  input  logic [7:0]  eg_preempt_ctrl,
  output logic        tx_preempt_pop,
  input  logic        cfg_preempt_enable,
  input  logic [1:0]  cfg_add_frag_size,
  input  logic [87:0] cfg_max_sdu,
  input  logic        start_allowed,
  input  logic        start_lane4,
  output logic        ptp_express,
  output logic        ptp_start,
  output logic        data_express,
  output logic        item_start,
  output logic        item_lane4,
  output logic        item_preemptable,
  output logic        item_continuation,
  output logic [1:0]  item_frame_count,
  output logic [1:0]  item_fragment_count,
  output logic        item_data,
  output logic        item_last,
  output logic [3:0]  item_bytes,
  output logic        item_error,
  output logic        item_truncated,
  output logic        item_mcrc,
  output logic [3:2]  word_size,
  output logic        crc_update,
  output logic        crc_init,
  output logic        crc_restore,
  output logic        crc_save,
  output logic [2:0]  tx_event
);

  import tsn_pkg::*;

  localparam int LENGTH_LSB = 52;

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_EXPRESS,
    MODE_PREEMPT,
    MODE_DISCARD
  } mode_t;

  mode_t       mode;
  logic        preempt_open;
  logic        preempt_framed;
  logic [7:0]  express_words;
  logic [7:0]  preempt_words;
  logic [5:0]  fragment_words;
  logic [1:0]  frame_count;
  logic [1:0]  fragment_count;
  logic        express_cut_through;
  logic [10:0] express_limit;
  logic [10:0] preempt_length;
  logic [10:0] class_limit;

  logic        express_descriptor;
  logic        express_request;
  logic        preempt_descriptor;
  logic        idle;
  logic        start_express;
  logic        start_preempt;
  logic        resume;
  logic [3:0]  express_bytes;
  logic [3:0]  preempt_bytes;
  logic        limit_word;
  logic        truncate;
  logic        fragment_long;
  logic        remainder_long;
  logic        preempt_now;
  logic [5:0]  fragment_cut;
  logic [5:0]  cut_distance;
  logic        cut_ahead;
  logic        end_pending;
  logic        end_error;
  logic        express_full_last;
  logic        preempt_full_last;
  logic [3:0]  word_bytes;
  logic        express_held;
  logic        express_shift;

  // Requests
  assign express_descriptor = eg_express_valid && eg_express_ctrl[CTRL_FIRST];
  assign preempt_descriptor = eg_preempt_valid && eg_preempt_ctrl[CTRL_FIRST];
  assign idle = mode == MODE_IDLE;

  // An express frame that the egress has picked but not yet shown counts as a request as well,
  // because its words are read only once the preemptable channel stops taking the buffer's reads.
  // The egress raises this request in the cycle of the pick and keeps it up without a gap until
  // after the pop, so a continuation after its mCRC follows as soon as the request goes away.
  assign express_request = express_descriptor || eg_express_loading;

  // An express request that is waiting for the gap also holds back the preemptable channel.
  // Between fragments a short preemptable channel means that the egress has not yet read enough of
  // the frame back to send the continuation without a break.
  assign start_express = idle && express_descriptor && start_allowed;
  assign resume = idle && !express_request && !eg_preempt_short && preempt_open && start_allowed;
  assign start_preempt = idle && !express_request && !preempt_open && preempt_descriptor && start_allowed;

  // A cut-through frame received in lane 0 that is taken as soon as it is shown starts in lane 4,
  // so it has the latency in bytes of one received in lane 4 and the output keeps the input's gaps.
  // A frame that waited for the gap or another frame is already late and starts where the gap allows.
  assign express_shift = eg_express_data[LENGTH_LSB +: 11] == 11'd0 && !eg_express_data[DESC_LANE4] && !express_held;

  // Bytes in the head words
  assign express_bytes = eg_express_ctrl[CTRL_LAST] ? {1'b0, eg_express_ctrl[CTRL_BYTES +: 3]} + 4'd1 : 4'd8;
  assign preempt_bytes = eg_preempt_ctrl[CTRL_LAST] ? {1'b0, eg_preempt_ctrl[CTRL_BYTES +: 3]} + 4'd1 : 4'd8;

  // A last word of eight bytes goes as a full word, and an empty last word follows it
  assign express_full_last = eg_express_ctrl[CTRL_LAST] && express_bytes[3];
  assign preempt_full_last = eg_preempt_ctrl[CTRL_LAST] && preempt_bytes[3];

  // Truncation at MAX_SDU, which only a cut-through frame of unknown length can reach
  assign limit_word = express_cut_through && express_words == express_limit[10:3];
  assign truncate = limit_word
                 && (!eg_express_ctrl[CTRL_LAST] || eg_express_ctrl[CTRL_BYTES +: 3] >= express_limit[2:0]);

  // Preemption after (1 + add_frag_size) x 64 - 4 bytes of the fragment, with 60 bytes left.
  // Once the egress has let the express channel read ahead of the cut, the preemptable channel may
  // hold no word beyond it, so we cut there even if the express frame has gone.
  assign fragment_cut = {{1'b0, cfg_add_frag_size} + 3'd1, 3'd0};
  assign fragment_long = fragment_words >= fragment_cut;
  assign remainder_long = {1'b0, preempt_words, 3'd0} + 12'd60 <= {1'b0, preempt_length};
  assign preempt_now = mode == MODE_PREEMPT && preempt_framed && (express_request || eg_preempt_short)
                    && fragment_long && remainder_long;

  // Words still to take before the first allowed cut, or zero if no cut is ahead
  assign cut_distance = fragment_cut - fragment_words;
  assign cut_ahead = mode == MODE_PREEMPT && preempt_framed && !fragment_long
                  && {1'b0, preempt_words + 8'(cut_distance), 3'd0} + 12'd60 <= {1'b0, preempt_length};
  assign tx_cut_words = cut_ahead ? cut_distance : 6'd0;

  // An express frame shown now would wait for the preemptable frame on the line
  assign tx_express_blocked = mode == MODE_PREEMPT && !(preempt_framed && fragment_long && remainder_long);

  // Pops
  assign tx_express_pop = start_express || (eg_express_valid && (mode == MODE_EXPRESS || mode == MODE_DISCARD));
  assign tx_preempt_pop = start_preempt || (eg_preempt_valid && mode == MODE_PREEMPT && !preempt_now);

  assign ptp_start = (start_express && eg_express_data[DESC_PTP]) || (start_preempt && eg_preempt_data[DESC_PTP]);
  assign ptp_express = start_express;
  assign data_express = mode == MODE_EXPRESS || mode == MODE_DISCARD;

  // Bytes of the next item
  // The bytes of the head word are known early, and an mCRC empties the item only at the end.
  always_comb begin
    if (mode == MODE_EXPRESS && truncate) begin
      word_bytes = {1'b0, express_limit[2:0]};
    end else if (mode == MODE_EXPRESS) begin
      word_bytes = express_bytes;
    end else if (mode == MODE_PREEMPT) begin
      word_bytes = preempt_bytes;
    end else begin
      word_bytes = 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    item_bytes <= preempt_now ? 4'd0 : word_bytes;
  end

  assign word_size = word_bytes[3:2];

  // The CRC runs on the item that is being chosen, a cycle ahead of the stage
  assign crc_update = (mode == MODE_EXPRESS && eg_express_valid) || (mode == MODE_PREEMPT && eg_preempt_valid);
  assign crc_init = idle && !end_pending && (start_express || (!resume && start_preempt));
  assign crc_restore = idle && !end_pending && !start_express && resume;
  assign crc_save = mode == MODE_PREEMPT && preempt_now;

  // Limit of the descriptor's class
  always_comb begin
    class_limit = cfg_max_sdu[10:0];
    for (int class_index = 1; class_index < TRAFFIC_CLASSES; class_index++) begin
      if (eg_express_data[DESC_CLASS_LSB +: CLASS_BITS] == CLASS_BITS'(class_index)) begin
        class_limit = cfg_max_sdu[11 * class_index +: 11];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_express) begin
      express_limit <= class_limit;
    end
    if (start_preempt) begin
      preempt_length <= eg_preempt_data[LENGTH_LSB +: 11];
    end
  end

  // Selection state and stage item
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_IDLE;
      preempt_open <= 1'b0;
      preempt_framed <= 1'b0;
      express_words <= '0;
      preempt_words <= '0;
      fragment_words <= '0;
      frame_count <= '0;
      fragment_count <= '0;
      express_cut_through <= 1'b0;
      express_held <= 1'b0;
      item_start <= 1'b0;
      item_lane4 <= 1'b0;
      item_preemptable <= 1'b0;
      item_continuation <= 1'b0;
      item_frame_count <= '0;
      item_fragment_count <= '0;
      item_data <= 1'b0;
      item_last <= 1'b0;
      item_error <= 1'b0;
      item_truncated <= 1'b0;
      item_mcrc <= 1'b0;
      end_pending <= 1'b0;
      end_error <= 1'b0;
    end else begin
      item_start <= 1'b0;
      item_data <= 1'b0;
      item_last <= 1'b0;
      item_error <= 1'b0;
      item_truncated <= 1'b0;
      item_mcrc <= 1'b0;
      end_pending <= 1'b0;
      express_held <= express_descriptor && !tx_express_pop;

      unique case (mode)
        MODE_IDLE: begin
          if (end_pending) begin
            item_data <= 1'b1;
            item_last <= 1'b1;
            item_error <= end_error;
          end else if (start_express) begin
            mode <= MODE_EXPRESS;
            express_words <= '0;
            express_cut_through <= eg_express_data[LENGTH_LSB +: 11] == 11'd0;
            item_start <= 1'b1;
            item_lane4 <= start_lane4 || express_shift;
            item_preemptable <= 1'b0;
            item_continuation <= 1'b0;
          end else if (resume) begin
            mode <= MODE_PREEMPT;
            fragment_words <= '0;
            fragment_count <= fragment_count + 2'd1;
            item_start <= 1'b1;
            item_lane4 <= start_lane4;
            item_preemptable <= 1'b1;
            item_continuation <= 1'b1;
            item_frame_count <= frame_count;
            item_fragment_count <= fragment_count;
          end else if (start_preempt) begin
            mode <= MODE_PREEMPT;
            preempt_open <= 1'b1;
            preempt_framed <= cfg_preempt_enable;
            preempt_words <= '0;
            fragment_words <= '0;
            fragment_count <= '0;
            item_start <= 1'b1;
            item_lane4 <= start_lane4;
            item_preemptable <= cfg_preempt_enable;
            item_continuation <= 1'b0;
            item_frame_count <= frame_count;
          end
        end

        MODE_EXPRESS: begin
          if (eg_express_valid) begin
            express_words <= express_words + 8'd1;
            item_data <= 1'b1;
            if (truncate) begin
              mode <= eg_express_ctrl[CTRL_LAST] ? MODE_IDLE : MODE_DISCARD;
              item_last <= 1'b1;
              item_truncated <= 1'b1;
            end else begin
              if (eg_express_ctrl[CTRL_LAST]) begin
                mode <= MODE_IDLE;
              end
              item_last <= eg_express_ctrl[CTRL_LAST] && !express_full_last;
              item_error <= eg_express_ctrl[CTRL_LAST] && eg_express_ctrl[CTRL_ERROR];
              end_pending <= express_full_last;
              end_error <= eg_express_ctrl[CTRL_ERROR];
            end
          end
        end

        MODE_PREEMPT: begin
          if (preempt_now) begin
            mode <= MODE_IDLE;
            item_data <= 1'b1;
            item_last <= 1'b1;
            item_mcrc <= 1'b1;
          end else if (eg_preempt_valid) begin
            preempt_words <= preempt_words + 8'd1;
            if (fragment_words != 6'd63) begin
              fragment_words <= fragment_words + 6'd1;
            end
            item_data <= 1'b1;
            item_last <= eg_preempt_ctrl[CTRL_LAST] && !preempt_full_last;
            item_error <= eg_preempt_ctrl[CTRL_LAST] && eg_preempt_ctrl[CTRL_ERROR];
            end_pending <= preempt_full_last;
            end_error <= eg_preempt_ctrl[CTRL_ERROR];
            if (eg_preempt_ctrl[CTRL_LAST]) begin
              mode <= MODE_IDLE;
              preempt_open <= 1'b0;
              if (preempt_framed) begin
                frame_count <= frame_count + 2'd1;
              end
            end
          end
        end

        MODE_DISCARD: begin
          if (eg_express_valid && eg_express_ctrl[CTRL_LAST]) begin
            mode <= MODE_IDLE;
          end
        end
      endcase
    end
  end

  assign tx_event = {item_truncated, item_last && item_mcrc, item_last && !item_mcrc};

endmodule
