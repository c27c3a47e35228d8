// MAC merge transmit: selection, encoder with FCS and mCRC, and PTP correction
module mm_tx #(
  parameter int TRAFFIC_CLASSES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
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
  input  logic [7:0]  cfg_preempt_class,
  input  logic        cfg_preempt_enable,
  input  logic [1:0]  cfg_add_frag_size,
  input  logic [87:0] cfg_max_sdu,
  input  logic [23:0] cfg_ns_per_cycle,
  input  logic [79:0] ptp_time,
  input  logic [31:0] ptp_cycles,
  output logic [63:0] pcs_txd,
  output logic [7:0]  pcs_txc,
  output logic [2:0]  tx_event,
  output logic        tx_ts_valid,
  output logic [79:0] tx_ts
);

  logic        start_allowed;
  logic        start_lane4;
  logic        ptp_express;
  logic        ptp_start;
  logic        data_express;
  logic        item_start;
  logic        item_lane4;
  logic        item_preemptable;
  logic        item_continuation;
  logic [1:0]  item_frame_count;
  logic [1:0]  item_fragment_count;
  logic        item_data;
  logic        item_last;
  logic [3:0]  item_bytes;
  logic        item_error;
  logic        item_truncated;
  logic        item_mcrc;
  logic [3:2]  word_size;
  logic        crc_update;
  logic        crc_init;
  logic        crc_restore;
  logic        crc_save;
  logic [63:0] stage_word;
  logic [63:0] stage_corrected;
  logic [63:0] stage_change;
  logic [63:0] stage_increment;
  logic        low_carry;

  mm_tx_select #(
    .TRAFFIC_CLASSES(TRAFFIC_CLASSES)
  ) u_select (
    .clk(clk),
    .rst_n(rst_n),
    .eg_express_valid(eg_express_valid),
    .eg_express_data(eg_express_data),
    .eg_express_ctrl(eg_express_ctrl),
    .tx_express_pop(tx_express_pop),
    .eg_express_loading(eg_express_loading),
    .tx_express_blocked(tx_express_blocked),
    .tx_cut_words(tx_cut_words),
    .eg_preempt_short(eg_preempt_short),
    .eg_preempt_valid(eg_preempt_valid),
    .eg_preempt_data(eg_preempt_data),
    .eg_preempt_ctrl(eg_preempt_ctrl),
    .tx_preempt_pop(tx_preempt_pop),
    .cfg_preempt_enable(cfg_preempt_enable),
    .cfg_add_frag_size(cfg_add_frag_size),
    .cfg_max_sdu(cfg_max_sdu),
    .start_allowed(start_allowed),
    .start_lane4(start_lane4),
    .ptp_express(ptp_express),
    .ptp_start(ptp_start),
    .data_express(data_express),
    .item_start(item_start),
    .item_lane4(item_lane4),
    .item_preemptable(item_preemptable),
    .item_continuation(item_continuation),
    .item_frame_count(item_frame_count),
    .item_fragment_count(item_fragment_count),
    .item_data(item_data),
    .item_last(item_last),
    .item_bytes(item_bytes),
    .item_error(item_error),
    .item_truncated(item_truncated),
    .item_mcrc(item_mcrc),
    .word_size(word_size),
    .crc_update(crc_update),
    .crc_init(crc_init),
    .crc_restore(crc_restore),
    .crc_save(crc_save),
    .tx_event(tx_event)
  );

  mm_tx_ptp u_ptp (
    .clk(clk),
    .rst_n(rst_n),
    .start(ptp_start),
    .start_express(ptp_express),
    .data_express(data_express),
    .express_head(eg_express_data[47:0]),
    .preempt_head(eg_preempt_data[47:0]),
    .ptp_cycles(ptp_cycles),
    .cfg_ns_per_cycle(cfg_ns_per_cycle),
    .stage_word(stage_word),
    .stage_corrected(stage_corrected),
    .stage_change(stage_change),
    .stage_increment(stage_increment),
    .low_carry(low_carry),
    .tx_ts_valid(tx_ts_valid)
  );

  mm_tx_encode u_encode (
    .clk(clk),
    .rst_n(rst_n),
    .eg_express_data(eg_express_data),
    .eg_preempt_data(eg_preempt_data),
    .data_express(data_express),
    .item_start(item_start),
    .item_lane4(item_lane4),
    .item_preemptable(item_preemptable),
    .item_continuation(item_continuation),
    .item_frame_count(item_frame_count),
    .item_fragment_count(item_fragment_count),
    .item_data(item_data),
    .item_last(item_last),
    .item_bytes(item_bytes),
    .item_error(item_error),
    .item_truncated(item_truncated),
    .item_mcrc(item_mcrc),
    .word_size(word_size),
    .crc_update(crc_update),
    .crc_init(crc_init),
    .crc_restore(crc_restore),
    .crc_save(crc_save),
    .stage_word(stage_word),
    .stage_corrected(stage_corrected),
    .stage_change(stage_change),
    .stage_increment(stage_increment),
    .low_carry(low_carry),
    .start_allowed(start_allowed),
    .start_lane4(start_lane4),
    .pcs_txd(pcs_txd),
    .pcs_txc(pcs_txc)
  );

  // ptp_time is two cycles late, so in the cycle of tx_ts_valid it holds the Start's time
  assign tx_ts = ptp_time;

endmodule
