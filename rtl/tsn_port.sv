// Port partition: ingress, egress queues, gate control, MAC merge transmit and port registers
module tsn_port #(
  parameter int TRAFFIC_CLASSES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [12:0]  scan_in,
  output logic [12:0]  scan_out,

  input  logic [63:0]  pcs_rxd,
  input  logic [7:0]   pcs_rxc,
  output logic [63:0]  pcs_txd,
  output logic [7:0]   pcs_txc,

  output logic [63:0]  xbi_data,
  output logic [7:0]   xbi_ctrl,
  output logic         xbi_qreq,
  output logic [3:0]   xbi_qreq_dest,
  output logic [2:0]   xbi_qreq_class,
  output logic         xbi_qreq_express,
  input  logic         xbi_qgrant,

  input  logic [191:0] xbo_data,
  input  logic [23:0]  xbo_ctrl,
  output logic [7:0]   xbo_credit,
  output logic [7:0]   xbo_credit_near,

  output logic         sid_req_valid,
  output logic [62:0]  sid_req_key,
  output logic [6:0]   sid_req_group,
  output logic [31:0]  sid_req_hash,
  output logic [2:0]   sid_req_class,
  output logic         sid_req_express,
  output logic         sid_req_queued,
  output logic         sid_req_open,

  input  logic         sid_rsp_valid,
  input  logic [1:0]   sid_rsp_action,
  input  logic [3:0]   sid_rsp_dest,
  input  logic [7:0]   sid_rsp_stream,
  input  logic         sid_rsp_hit,
  input  logic         sid_rsp_metered,
  input  logic [10:0]  sid_rsp_max_sdu,

  output logic         sid_end_valid,
  output logic [7:0]   sid_end_stream,
  output logic [10:0]  sid_end_length,
  output logic         sid_end_debit,
  output logic         sid_end_express,
  output logic         sid_end_metered,

  input  logic [79:0]  ptp_time,
  input  logic [31:0]  ptp_cycles,

  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic         cfg_err,
  output logic [31:0]  cfg_rdata,

  output logic [3:0]   evt_irq
);

  // Settings
  logic [23:0] cfg_pcp_map;
  logic [2:0]  cfg_default_pcp;
  logic [11:0] cfg_default_vid;
  logic [15:0] cfg_reasm_timeout;
  logic [7:0]  cfg_preempt_class;
  logic        cfg_preempt_enable;
  logic [1:0]  cfg_add_frag_size;
  logic [7:0]  cfg_cqf_enable;
  logic [31:0] cfg_cqf_period;
  logic [87:0] cfg_max_sdu;
  logic [55:0] cfg_class_pages;
  logic [23:0] cfg_ns_per_cycle;
  logic        cfg_gate_enable;
  logic        cfg_gate_change;
  logic [29:0] cfg_gate_base_ns;
  logic [31:0] cfg_gate_base_sec;
  logic [29:0] cfg_gate_cycle_ns;
  logic [7:0]  cfg_gate_length;

  // Gate list access and state
  logic        list_req;
  logic        list_write;
  logic [7:0]  list_addr;
  logic [31:0] list_wdata;
  logic        list_ack;
  logic        list_err;
  logic [31:0] list_rdata;
  logic        gate_busy;
  logic        gate_change_pending;
  logic        gate_change_done;
  logic [7:0]  gate_open;
  logic [87:0] gate_close_ns;

  // Egress to transmit
  logic        eg_express_valid;
  logic [63:0] eg_express_data;
  logic [7:0]  eg_express_ctrl;
  logic        eg_express_loading;
  logic        tx_express_blocked;
  logic [5:0]  tx_cut_words;
  logic        eg_preempt_short;
  logic        eg_preempt_valid;
  logic [63:0] eg_preempt_data;
  logic [7:0]  eg_preempt_ctrl;
  logic        tx_express_pop;
  logic        tx_preempt_pop;

  // Events and timestamps
  logic [6:0]  rx_event;
  logic        rx_ts_valid;
  logic [79:0] rx_ts;
  logic [1:0]  eg_event;
  logic [2:0]  tx_event;
  logic        tx_ts_valid;
  logic [79:0] tx_ts;

  ing #(
    .TRAFFIC_CLASSES(TRAFFIC_CLASSES)
  ) u_ing (
    .clk(clk),
    .rst_n(rst_n),
    .pcs_rxd(pcs_rxd),
    .pcs_rxc(pcs_rxc),
    .xbi_data(xbi_data),
    .xbi_ctrl(xbi_ctrl),
    .xbi_qreq(xbi_qreq),
    .xbi_qreq_dest(xbi_qreq_dest),
    .xbi_qreq_class(xbi_qreq_class),
    .xbi_qreq_express(xbi_qreq_express),
    .xbi_qgrant(xbi_qgrant),
    .sid_req_valid(sid_req_valid),
    .sid_req_key(sid_req_key),
    .sid_req_group(sid_req_group),
    .sid_req_hash(sid_req_hash),
    .sid_req_class(sid_req_class),
    .sid_req_express(sid_req_express),
    .sid_req_queued(sid_req_queued),
    .sid_req_open(sid_req_open),
    .sid_rsp_valid(sid_rsp_valid),
    .sid_rsp_action(sid_rsp_action),
    .sid_rsp_dest(sid_rsp_dest),
    .sid_rsp_stream(sid_rsp_stream),
    .sid_rsp_metered(sid_rsp_metered),
    .sid_rsp_max_sdu(sid_rsp_max_sdu),
    .sid_end_valid(sid_end_valid),
    .sid_end_stream(sid_end_stream),
    .sid_end_length(sid_end_length),
    .sid_end_debit(sid_end_debit),
    .sid_end_express(sid_end_express),
    .sid_end_metered(sid_end_metered),
    .cfg_pcp_map(cfg_pcp_map),
    .cfg_default_pcp(cfg_default_pcp),
    .cfg_default_vid(cfg_default_vid),
    .cfg_reasm_timeout(cfg_reasm_timeout),
    .ptp_time(ptp_time),
    .ptp_cycles(ptp_cycles),
    .rx_event(rx_event),
    .rx_ts_valid(rx_ts_valid),
    .rx_ts(rx_ts)
  );

  eg #(
    .TRAFFIC_CLASSES(TRAFFIC_CLASSES)
  ) u_eg (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .xbo_data(xbo_data),
    .xbo_ctrl(xbo_ctrl),
    .xbo_credit(xbo_credit),
    .xbo_credit_near(xbo_credit_near),
    .cfg_preempt_class(cfg_preempt_class),
    .cfg_cqf_enable(cfg_cqf_enable),
    .cfg_cqf_period(cfg_cqf_period),
    .cfg_max_sdu(cfg_max_sdu),
    .cfg_class_pages(cfg_class_pages),
    .gate_open(gate_open),
    .gate_close_ns(gate_close_ns),
    .cfg_gate_enable(cfg_gate_enable),
    .tx_express_blocked(tx_express_blocked),
    .tx_cut_words(tx_cut_words),
    .eg_express_valid(eg_express_valid),
    .eg_express_data(eg_express_data),
    .eg_express_ctrl(eg_express_ctrl),
    .tx_express_pop(tx_express_pop),
    .eg_express_loading(eg_express_loading),
    .eg_preempt_short(eg_preempt_short),
    .eg_preempt_valid(eg_preempt_valid),
    .eg_preempt_data(eg_preempt_data),
    .eg_preempt_ctrl(eg_preempt_ctrl),
    .tx_preempt_pop(tx_preempt_pop),
    .eg_event(eg_event)
  );

  gate #(
    .TRAFFIC_CLASSES(TRAFFIC_CLASSES)
  ) u_gate (
    .clk(clk),
    .rst_n(rst_n),
    .ptp_time(ptp_time),
    .cfg_gate_enable(cfg_gate_enable),
    .cfg_gate_change(cfg_gate_change),
    .cfg_gate_base_ns(cfg_gate_base_ns),
    .cfg_gate_base_sec(cfg_gate_base_sec),
    .cfg_gate_cycle_ns(cfg_gate_cycle_ns),
    .cfg_gate_length(cfg_gate_length),
    .list_req(list_req),
    .list_write(list_write),
    .list_addr(list_addr),
    .list_wdata(list_wdata),
    .list_ack(list_ack),
    .list_err(list_err),
    .list_rdata(list_rdata),
    .gate_busy(gate_busy),
    .gate_change_pending(gate_change_pending),
    .gate_change_done(gate_change_done),
    .gate_open(gate_open),
    .gate_close_ns(gate_close_ns)
  );

  mm_tx #(
    .TRAFFIC_CLASSES(TRAFFIC_CLASSES)
  ) u_mm_tx (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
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
    .cfg_preempt_class(cfg_preempt_class),
    .cfg_preempt_enable(cfg_preempt_enable),
    .cfg_add_frag_size(cfg_add_frag_size),
    .cfg_max_sdu(cfg_max_sdu),
    .cfg_ns_per_cycle(cfg_ns_per_cycle),
    .ptp_time(ptp_time),
    .ptp_cycles(ptp_cycles),
    .pcs_txd(pcs_txd),
    .pcs_txc(pcs_txc),
    .tx_event(tx_event),
    .tx_ts_valid(tx_ts_valid),
    .tx_ts(tx_ts)
  );

  port_regs #(
    .TRAFFIC_CLASSES(TRAFFIC_CLASSES)
  ) u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_err(cfg_err),
    .cfg_rdata(cfg_rdata),
    .cfg_pcp_map(cfg_pcp_map),
    .cfg_default_pcp(cfg_default_pcp),
    .cfg_default_vid(cfg_default_vid),
    .cfg_reasm_timeout(cfg_reasm_timeout),
    .cfg_preempt_class(cfg_preempt_class),
    .cfg_preempt_enable(cfg_preempt_enable),
    .cfg_add_frag_size(cfg_add_frag_size),
    .cfg_cqf_enable(cfg_cqf_enable),
    .cfg_cqf_period(cfg_cqf_period),
    .cfg_max_sdu(cfg_max_sdu),
    .cfg_class_pages(cfg_class_pages),
    .cfg_ns_per_cycle(cfg_ns_per_cycle),
    .cfg_gate_enable(cfg_gate_enable),
    .cfg_gate_change(cfg_gate_change),
    .cfg_gate_base_ns(cfg_gate_base_ns),
    .cfg_gate_base_sec(cfg_gate_base_sec),
    .cfg_gate_cycle_ns(cfg_gate_cycle_ns),
    .cfg_gate_length(cfg_gate_length),
    .list_req(list_req),
    .list_write(list_write),
    .list_addr(list_addr),
    .list_wdata(list_wdata),
    .list_ack(list_ack),
    .list_err(list_err),
    .list_rdata(list_rdata),
    .gate_busy(gate_busy),
    .gate_change_pending(gate_change_pending),
    .gate_change_done(gate_change_done),
    .gate_open(gate_open),
    .rx_event(rx_event),
    .rx_ts_valid(rx_ts_valid),
    .rx_ts(rx_ts),
    .eg_event(eg_event),
    .tx_event(tx_event),
    .tx_ts_valid(tx_ts_valid),
    .tx_ts(tx_ts),
    .evt_irq(evt_irq)
  );

  assign scan_out = 13'd0;

endmodule
