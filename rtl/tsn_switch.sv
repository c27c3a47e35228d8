// Switching core top: four port partitions, stream filtering, crossbar, time base and APB
module tsn_switch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] pcs0_rxd,
  input  logic [7:0]  pcs0_rxc,
  output logic [63:0] pcs0_txd,
  output logic [7:0]  pcs0_txc,
  input  logic [63:0] pcs1_rxd,
  input  logic [7:0]  pcs1_rxc,
  output logic [63:0] pcs1_txd,
  output logic [7:0]  pcs1_txc,
  input  logic [63:0] pcs2_rxd,
  input  logic [7:0]  pcs2_rxc,
  output logic [63:0] pcs2_txd,
  output logic [7:0]  pcs2_txc,
  input  logic [63:0] pcs3_rxd,
  input  logic [7:0]  pcs3_rxc,
  output logic [63:0] pcs3_txd,
  output logic [7:0]  pcs3_txc,
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [58:0] scan_in,
  output logic [58:0] scan_out
);

  logic              core_rst_n;
  logic [3:0]        port_reset_released;
  logic [3:0]        port_rst_n;
  logic              apb_reset_n;

  // Partition buses
  logic [3:0][63:0]  xbi_data;
  logic [3:0][7:0]   xbi_ctrl;
  logic [3:0]        xbi_qreq;
  logic [3:0][3:0]   xbi_qreq_dest;
  logic [3:0][2:0]   xbi_qreq_class;
  logic [3:0]        xbi_qreq_express;
  logic [3:0]        xbi_qgrant;
  logic [3:0][191:0] xbo_data;
  logic [3:0][23:0]  xbo_ctrl;
  logic [3:0][7:0]   xbo_credit;
  logic [3:0][7:0]   xbo_credit_near;
  logic [3:0]        sid_req_valid;
  logic [3:0][62:0]  sid_req_key;
  logic [3:0][6:0]   sid_req_group;
  logic [3:0][31:0]  sid_req_hash;
  logic [3:0][2:0]   sid_req_class;
  logic [3:0]        sid_req_express;
  logic [3:0]        sid_req_queued;
  logic [3:0]        sid_req_open;
  logic [3:0]        sid_rsp_valid;
  logic [3:0][1:0]   sid_rsp_action;
  logic [3:0][3:0]   sid_rsp_dest;
  logic [3:0][7:0]   sid_rsp_stream;
  logic [3:0]        sid_rsp_hit;
  logic [3:0]        sid_rsp_metered;
  logic [3:0][10:0]  sid_rsp_max_sdu;
  logic [3:0]        sid_end_valid;
  logic [3:0][7:0]   sid_end_stream;
  logic [3:0][10:0]  sid_end_length;
  logic [3:0]        sid_end_debit;
  logic [3:0]        sid_end_express;
  logic [3:0]        sid_end_metered;
  logic [3:0][79:0]  port_ptp_time;
  logic [3:0][31:0]  port_ptp_cycles;
  logic [3:0][12:0]  port_scan_out;

  // Register access
  logic [3:0]        port_cfg_req;
  logic [3:0]        port_cfg_write;
  logic [3:0][9:0]   port_cfg_addr;
  logic [3:0][31:0]  port_cfg_wdata;
  logic [3:0]        port_cfg_ack;
  logic [3:0]        port_cfg_err;
  logic [3:0][31:0]  port_cfg_rdata;
  logic [3:0][3:0]   port_evt_irq;

  logic              psfp_cfg_req;
  logic              psfp_cfg_write;
  logic [6:0]        psfp_cfg_addr;
  logic [31:0]       psfp_cfg_wdata;
  logic              psfp_cfg_ack;
  logic              psfp_cfg_err;
  logic [31:0]       psfp_cfg_rdata;
  logic              psfp_init_busy;
  logic              psfp_drop_event;

  // Lookup decisions
  logic              psfp_decision_valid;
  logic [1:0]        psfp_decision_port;
  logic              psfp_decision_express;
  logic [2:0]        psfp_decision_class;
  logic [3:0]        psfp_decision_dest;
  logic [7:0]        psfp_decision_stream;
  logic              psfp_decision_hit;
  logic              psfp_decision_metered;
  logic [10:0]       psfp_decision_max_sdu;
  logic              psfp_decision_queued;
  logic              psfp_decision_open;

  // Bridge
  logic              bridge_request;
  logic [13:0]       bridge_addr;
  logic [31:0]       bridge_wdata;
  logic              bridge_write;
  logic              bridge_acknowledge;
  logic [31:0]       bridge_rdata;
  logic              bridge_err;
  logic              bridge_irq;
  logic              bridge_core_ready;
  logic              bridge_apb_ready;

  // Time base
  logic [31:0]       ptp_incr;
  logic [31:0]       ptp_set_ns;
  logic [47:0]       ptp_set_sec;
  logic [31:0]       ptp_offset;
  logic              ptp_load;
  logic              ptp_latch;
  logic              ptp_add;
  logic [31:0]       ptp_read_ns;
  logic [47:0]       ptp_read_sec;
  logic [79:0]       ptp_time;
  logic [31:0]       ptp_cycles;
  logic [27:0]       psfp_cycles;

  // Resets
  reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .test_mode(test_mode),
    .rst_n_sync(apb_reset_n)
  );

  // Partition resets, one register for each partition, placed beside it. They release one edge after
  // the top's own registers. Driven straight from the synchronizer, the reset reached the far
  // partitions 0.8 ns too late for their 4.4 ns internal tree.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      port_reset_released <= 4'd0;
    end else begin
      port_reset_released <= 4'hF;
    end
  end

  assign port_rst_n = test_mode ? {4{rst_n}} : port_reset_released;

  // Second time base stage, one per partition and placed beside it
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      port_ptp_time[p] <= ptp_time;
      port_ptp_cycles[p] <= ptp_cycles;
    end
  end

  // Port partitions
  tsn_port u_port0 (
    .clk(clk),
    .rst_n(port_rst_n[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[12:0]),
    .scan_out(port_scan_out[0]),
    .pcs_rxd(pcs0_rxd),
    .pcs_rxc(pcs0_rxc),
    .pcs_txd(pcs0_txd),
    .pcs_txc(pcs0_txc),
    .xbi_data(xbi_data[0]),
    .xbi_ctrl(xbi_ctrl[0]),
    .xbi_qreq(xbi_qreq[0]),
    .xbi_qreq_dest(xbi_qreq_dest[0]),
    .xbi_qreq_class(xbi_qreq_class[0]),
    .xbi_qreq_express(xbi_qreq_express[0]),
    .xbi_qgrant(xbi_qgrant[0]),
    .xbo_data(xbo_data[0]),
    .xbo_ctrl(xbo_ctrl[0]),
    .xbo_credit(xbo_credit[0]),
    .xbo_credit_near(xbo_credit_near[0]),
    .sid_req_valid(sid_req_valid[0]),
    .sid_req_key(sid_req_key[0]),
    .sid_req_group(sid_req_group[0]),
    .sid_req_hash(sid_req_hash[0]),
    .sid_req_class(sid_req_class[0]),
    .sid_req_express(sid_req_express[0]),
    .sid_req_queued(sid_req_queued[0]),
    .sid_req_open(sid_req_open[0]),
    .sid_rsp_valid(sid_rsp_valid[0]),
    .sid_rsp_action(sid_rsp_action[0]),
    .sid_rsp_dest(sid_rsp_dest[0]),
    .sid_rsp_stream(sid_rsp_stream[0]),
    .sid_rsp_hit(sid_rsp_hit[0]),
    .sid_rsp_metered(sid_rsp_metered[0]),
    .sid_rsp_max_sdu(sid_rsp_max_sdu[0]),
    .sid_end_valid(sid_end_valid[0]),
    .sid_end_stream(sid_end_stream[0]),
    .sid_end_length(sid_end_length[0]),
    .sid_end_debit(sid_end_debit[0]),
    .sid_end_express(sid_end_express[0]),
    .sid_end_metered(sid_end_metered[0]),
    .ptp_time(port_ptp_time[0]),
    .ptp_cycles(port_ptp_cycles[0]),
    .cfg_req(port_cfg_req[0]),
    .cfg_write(port_cfg_write[0]),
    .cfg_addr(port_cfg_addr[0]),
    .cfg_wdata(port_cfg_wdata[0]),
    .cfg_ack(port_cfg_ack[0]),
    .cfg_err(port_cfg_err[0]),
    .cfg_rdata(port_cfg_rdata[0]),
    .evt_irq(port_evt_irq[0])
  );

  tsn_port u_port1 (
    .clk(clk),
    .rst_n(port_rst_n[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[25:13]),
    .scan_out(port_scan_out[1]),
    .pcs_rxd(pcs1_rxd),
    .pcs_rxc(pcs1_rxc),
    .pcs_txd(pcs1_txd),
    .pcs_txc(pcs1_txc),
    .xbi_data(xbi_data[1]),
    .xbi_ctrl(xbi_ctrl[1]),
    .xbi_qreq(xbi_qreq[1]),
    .xbi_qreq_dest(xbi_qreq_dest[1]),
    .xbi_qreq_class(xbi_qreq_class[1]),
    .xbi_qreq_express(xbi_qreq_express[1]),
    .xbi_qgrant(xbi_qgrant[1]),
    .xbo_data(xbo_data[1]),
    .xbo_ctrl(xbo_ctrl[1]),
    .xbo_credit(xbo_credit[1]),
    .xbo_credit_near(xbo_credit_near[1]),
    .sid_req_valid(sid_req_valid[1]),
    .sid_req_key(sid_req_key[1]),
    .sid_req_group(sid_req_group[1]),
    .sid_req_hash(sid_req_hash[1]),
    .sid_req_class(sid_req_class[1]),
    .sid_req_express(sid_req_express[1]),
    .sid_req_queued(sid_req_queued[1]),
    .sid_req_open(sid_req_open[1]),
    .sid_rsp_valid(sid_rsp_valid[1]),
    .sid_rsp_action(sid_rsp_action[1]),
    .sid_rsp_dest(sid_rsp_dest[1]),
    .sid_rsp_stream(sid_rsp_stream[1]),
    .sid_rsp_hit(sid_rsp_hit[1]),
    .sid_rsp_metered(sid_rsp_metered[1]),
    .sid_rsp_max_sdu(sid_rsp_max_sdu[1]),
    .sid_end_valid(sid_end_valid[1]),
    .sid_end_stream(sid_end_stream[1]),
    .sid_end_length(sid_end_length[1]),
    .sid_end_debit(sid_end_debit[1]),
    .sid_end_express(sid_end_express[1]),
    .sid_end_metered(sid_end_metered[1]),
    .ptp_time(port_ptp_time[1]),
    .ptp_cycles(port_ptp_cycles[1]),
    .cfg_req(port_cfg_req[1]),
    .cfg_write(port_cfg_write[1]),
    .cfg_addr(port_cfg_addr[1]),
    .cfg_wdata(port_cfg_wdata[1]),
    .cfg_ack(port_cfg_ack[1]),
    .cfg_err(port_cfg_err[1]),
    .cfg_rdata(port_cfg_rdata[1]),
    .evt_irq(port_evt_irq[1])
  );

  tsn_port u_port2 (
    .clk(clk),
    .rst_n(port_rst_n[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[38:26]),
    .scan_out(port_scan_out[2]),
    .pcs_rxd(pcs2_rxd),
    .pcs_rxc(pcs2_rxc),
    .pcs_txd(pcs2_txd),
    .pcs_txc(pcs2_txc),
    .xbi_data(xbi_data[2]),
    .xbi_ctrl(xbi_ctrl[2]),
    .xbi_qreq(xbi_qreq[2]),
    .xbi_qreq_dest(xbi_qreq_dest[2]),
    .xbi_qreq_class(xbi_qreq_class[2]),
    .xbi_qreq_express(xbi_qreq_express[2]),
    .xbi_qgrant(xbi_qgrant[2]),
    .xbo_data(xbo_data[2]),
    .xbo_ctrl(xbo_ctrl[2]),
    .xbo_credit(xbo_credit[2]),
    .xbo_credit_near(xbo_credit_near[2]),
    .sid_req_valid(sid_req_valid[2]),
    .sid_req_key(sid_req_key[2]),
    .sid_req_group(sid_req_group[2]),
    .sid_req_hash(sid_req_hash[2]),
    .sid_req_class(sid_req_class[2]),
    .sid_req_express(sid_req_express[2]),
    .sid_req_queued(sid_req_queued[2]),
    .sid_req_open(sid_req_open[2]),
    .sid_rsp_valid(sid_rsp_valid[2]),
    .sid_rsp_action(sid_rsp_action[2]),
    .sid_rsp_dest(sid_rsp_dest[2]),
    .sid_rsp_stream(sid_rsp_stream[2]),
    .sid_rsp_hit(sid_rsp_hit[2]),
    .sid_rsp_metered(sid_rsp_metered[2]),
    .sid_rsp_max_sdu(sid_rsp_max_sdu[2]),
    .sid_end_valid(sid_end_valid[2]),
    .sid_end_stream(sid_end_stream[2]),
    .sid_end_length(sid_end_length[2]),
    .sid_end_debit(sid_end_debit[2]),
    .sid_end_express(sid_end_express[2]),
    .sid_end_metered(sid_end_metered[2]),
    .ptp_time(port_ptp_time[2]),
    .ptp_cycles(port_ptp_cycles[2]),
    .cfg_req(port_cfg_req[2]),
    .cfg_write(port_cfg_write[2]),
    .cfg_addr(port_cfg_addr[2]),
    .cfg_wdata(port_cfg_wdata[2]),
    .cfg_ack(port_cfg_ack[2]),
    .cfg_err(port_cfg_err[2]),
    .cfg_rdata(port_cfg_rdata[2]),
    .evt_irq(port_evt_irq[2])
  );

  tsn_port u_port3 (
    .clk(clk),
    .rst_n(port_rst_n[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[51:39]),
    .scan_out(port_scan_out[3]),
    .pcs_rxd(pcs3_rxd),
    .pcs_rxc(pcs3_rxc),
    .pcs_txd(pcs3_txd),
    .pcs_txc(pcs3_txc),
    .xbi_data(xbi_data[3]),
    .xbi_ctrl(xbi_ctrl[3]),
    .xbi_qreq(xbi_qreq[3]),
    .xbi_qreq_dest(xbi_qreq_dest[3]),
    .xbi_qreq_class(xbi_qreq_class[3]),
    .xbi_qreq_express(xbi_qreq_express[3]),
    .xbi_qgrant(xbi_qgrant[3]),
    .xbo_data(xbo_data[3]),
    .xbo_ctrl(xbo_ctrl[3]),
    .xbo_credit(xbo_credit[3]),
    .xbo_credit_near(xbo_credit_near[3]),
    .sid_req_valid(sid_req_valid[3]),
    .sid_req_key(sid_req_key[3]),
    .sid_req_group(sid_req_group[3]),
    .sid_req_hash(sid_req_hash[3]),
    .sid_req_class(sid_req_class[3]),
    .sid_req_express(sid_req_express[3]),
    .sid_req_queued(sid_req_queued[3]),
    .sid_req_open(sid_req_open[3]),
    .sid_rsp_valid(sid_rsp_valid[3]),
    .sid_rsp_action(sid_rsp_action[3]),
    .sid_rsp_dest(sid_rsp_dest[3]),
    .sid_rsp_stream(sid_rsp_stream[3]),
    .sid_rsp_hit(sid_rsp_hit[3]),
    .sid_rsp_metered(sid_rsp_metered[3]),
    .sid_rsp_max_sdu(sid_rsp_max_sdu[3]),
    .sid_end_valid(sid_end_valid[3]),
    .sid_end_stream(sid_end_stream[3]),
    .sid_end_length(sid_end_length[3]),
    .sid_end_debit(sid_end_debit[3]),
    .sid_end_express(sid_end_express[3]),
    .sid_end_metered(sid_end_metered[3]),
    .ptp_time(port_ptp_time[3]),
    .ptp_cycles(port_ptp_cycles[3]),
    .cfg_req(port_cfg_req[3]),
    .cfg_write(port_cfg_write[3]),
    .cfg_addr(port_cfg_addr[3]),
    .cfg_wdata(port_cfg_wdata[3]),
    .cfg_ack(port_cfg_ack[3]),
    .cfg_err(port_cfg_err[3]),
    .cfg_rdata(port_cfg_rdata[3]),
    .evt_irq(port_evt_irq[3])
  );

  assign scan_out = {7'd0, port_scan_out};

  // Stream identification, filtering and metering
  psfp u_psfp (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .ptp_cycles(psfp_cycles),
    .port0_sid_req_valid(sid_req_valid[0]),
    .port0_sid_req_key(sid_req_key[0]),
    .port0_sid_req_group(sid_req_group[0]),
    .port0_sid_req_hash(sid_req_hash[0]),
    .port0_sid_req_class(sid_req_class[0]),
    .port0_sid_req_express(sid_req_express[0]),
    .port0_sid_req_queued(sid_req_queued[0]),
    .port0_sid_req_open(sid_req_open[0]),
    .port0_sid_end_valid(sid_end_valid[0]),
    .port0_sid_end_stream(sid_end_stream[0]),
    .port0_sid_end_length(sid_end_length[0]),
    .port0_sid_end_debit(sid_end_debit[0]),
    .port0_sid_end_express(sid_end_express[0]),
    .port0_sid_end_metered(sid_end_metered[0]),
    .port1_sid_req_valid(sid_req_valid[1]),
    .port1_sid_req_key(sid_req_key[1]),
    .port1_sid_req_group(sid_req_group[1]),
    .port1_sid_req_hash(sid_req_hash[1]),
    .port1_sid_req_class(sid_req_class[1]),
    .port1_sid_req_express(sid_req_express[1]),
    .port1_sid_req_queued(sid_req_queued[1]),
    .port1_sid_req_open(sid_req_open[1]),
    .port1_sid_end_valid(sid_end_valid[1]),
    .port1_sid_end_stream(sid_end_stream[1]),
    .port1_sid_end_length(sid_end_length[1]),
    .port1_sid_end_debit(sid_end_debit[1]),
    .port1_sid_end_express(sid_end_express[1]),
    .port1_sid_end_metered(sid_end_metered[1]),
    .port2_sid_req_valid(sid_req_valid[2]),
    .port2_sid_req_key(sid_req_key[2]),
    .port2_sid_req_group(sid_req_group[2]),
    .port2_sid_req_hash(sid_req_hash[2]),
    .port2_sid_req_class(sid_req_class[2]),
    .port2_sid_req_express(sid_req_express[2]),
    .port2_sid_req_queued(sid_req_queued[2]),
    .port2_sid_req_open(sid_req_open[2]),
    .port2_sid_end_valid(sid_end_valid[2]),
    .port2_sid_end_stream(sid_end_stream[2]),
    .port2_sid_end_length(sid_end_length[2]),
    .port2_sid_end_debit(sid_end_debit[2]),
    .port2_sid_end_express(sid_end_express[2]),
    .port2_sid_end_metered(sid_end_metered[2]),
    .port3_sid_req_valid(sid_req_valid[3]),
    .port3_sid_req_key(sid_req_key[3]),
    .port3_sid_req_group(sid_req_group[3]),
    .port3_sid_req_hash(sid_req_hash[3]),
    .port3_sid_req_class(sid_req_class[3]),
    .port3_sid_req_express(sid_req_express[3]),
    .port3_sid_req_queued(sid_req_queued[3]),
    .port3_sid_req_open(sid_req_open[3]),
    .port3_sid_end_valid(sid_end_valid[3]),
    .port3_sid_end_stream(sid_end_stream[3]),
    .port3_sid_end_length(sid_end_length[3]),
    .port3_sid_end_debit(sid_end_debit[3]),
    .port3_sid_end_express(sid_end_express[3]),
    .port3_sid_end_metered(sid_end_metered[3]),
    .psfp_cfg_req(psfp_cfg_req),
    .psfp_cfg_write(psfp_cfg_write),
    .psfp_cfg_addr(psfp_cfg_addr),
    .psfp_cfg_wdata(psfp_cfg_wdata),
    .psfp_cfg_ack(psfp_cfg_ack),
    .psfp_cfg_err(psfp_cfg_err),
    .psfp_cfg_rdata(psfp_cfg_rdata),
    .psfp_init_busy(psfp_init_busy),
    .psfp_drop_event(psfp_drop_event),
    .psfp_decision_valid(psfp_decision_valid),
    .psfp_decision_port(psfp_decision_port),
    .psfp_decision_express(psfp_decision_express),
    .psfp_decision_class(psfp_decision_class),
    .psfp_decision_dest(psfp_decision_dest),
    .psfp_decision_stream(psfp_decision_stream),
    .psfp_decision_hit(psfp_decision_hit),
    .psfp_decision_metered(psfp_decision_metered),
    .psfp_decision_max_sdu(psfp_decision_max_sdu),
    .psfp_decision_queued(psfp_decision_queued),
    .psfp_decision_open(psfp_decision_open)
  );

  // Crossbar and allocator
  // The partitions' built class count; their credit bits of higher classes are tied low
  xbar #(
    .TRAFFIC_CLASSES(2)
  ) u_xbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .port0_xbi_data(xbi_data[0]),
    .port0_xbi_ctrl(xbi_ctrl[0]),
    .port0_xbi_qreq(xbi_qreq[0]),
    .port0_xbi_qreq_dest(xbi_qreq_dest[0]),
    .port0_xbi_qreq_class(xbi_qreq_class[0]),
    .port0_xbi_qreq_express(xbi_qreq_express[0]),
    .port0_xbi_qgrant(xbi_qgrant[0]),
    .port0_xbo_data(xbo_data[0]),
    .port0_xbo_ctrl(xbo_ctrl[0]),
    .port0_xbo_credit(xbo_credit[0]),
    .port0_xbo_credit_near(xbo_credit_near[0]),
    .port0_sid_rsp_valid(sid_rsp_valid[0]),
    .port0_sid_rsp_action(sid_rsp_action[0]),
    .port0_sid_rsp_dest(sid_rsp_dest[0]),
    .port0_sid_rsp_stream(sid_rsp_stream[0]),
    .port0_sid_rsp_hit(sid_rsp_hit[0]),
    .port0_sid_rsp_metered(sid_rsp_metered[0]),
    .port0_sid_rsp_max_sdu(sid_rsp_max_sdu[0]),
    .port1_xbi_data(xbi_data[1]),
    .port1_xbi_ctrl(xbi_ctrl[1]),
    .port1_xbi_qreq(xbi_qreq[1]),
    .port1_xbi_qreq_dest(xbi_qreq_dest[1]),
    .port1_xbi_qreq_class(xbi_qreq_class[1]),
    .port1_xbi_qreq_express(xbi_qreq_express[1]),
    .port1_xbi_qgrant(xbi_qgrant[1]),
    .port1_xbo_data(xbo_data[1]),
    .port1_xbo_ctrl(xbo_ctrl[1]),
    .port1_xbo_credit(xbo_credit[1]),
    .port1_xbo_credit_near(xbo_credit_near[1]),
    .port1_sid_rsp_valid(sid_rsp_valid[1]),
    .port1_sid_rsp_action(sid_rsp_action[1]),
    .port1_sid_rsp_dest(sid_rsp_dest[1]),
    .port1_sid_rsp_stream(sid_rsp_stream[1]),
    .port1_sid_rsp_hit(sid_rsp_hit[1]),
    .port1_sid_rsp_metered(sid_rsp_metered[1]),
    .port1_sid_rsp_max_sdu(sid_rsp_max_sdu[1]),
    .port2_xbi_data(xbi_data[2]),
    .port2_xbi_ctrl(xbi_ctrl[2]),
    .port2_xbi_qreq(xbi_qreq[2]),
    .port2_xbi_qreq_dest(xbi_qreq_dest[2]),
    .port2_xbi_qreq_class(xbi_qreq_class[2]),
    .port2_xbi_qreq_express(xbi_qreq_express[2]),
    .port2_xbi_qgrant(xbi_qgrant[2]),
    .port2_xbo_data(xbo_data[2]),
    .port2_xbo_ctrl(xbo_ctrl[2]),
    .port2_xbo_credit(xbo_credit[2]),
    .port2_xbo_credit_near(xbo_credit_near[2]),
    .port2_sid_rsp_valid(sid_rsp_valid[2]),
    .port2_sid_rsp_action(sid_rsp_action[2]),
    .port2_sid_rsp_dest(sid_rsp_dest[2]),
    .port2_sid_rsp_stream(sid_rsp_stream[2]),
    .port2_sid_rsp_hit(sid_rsp_hit[2]),
    .port2_sid_rsp_metered(sid_rsp_metered[2]),
    .port2_sid_rsp_max_sdu(sid_rsp_max_sdu[2]),
    .port3_xbi_data(xbi_data[3]),
    .port3_xbi_ctrl(xbi_ctrl[3]),
    .port3_xbi_qreq(xbi_qreq[3]),
    .port3_xbi_qreq_dest(xbi_qreq_dest[3]),
    .port3_xbi_qreq_class(xbi_qreq_class[3]),
    .port3_xbi_qreq_express(xbi_qreq_express[3]),
    .port3_xbi_qgrant(xbi_qgrant[3]),
    .port3_xbo_data(xbo_data[3]),
    .port3_xbo_ctrl(xbo_ctrl[3]),
    .port3_xbo_credit(xbo_credit[3]),
    .port3_xbo_credit_near(xbo_credit_near[3]),
    .port3_sid_rsp_valid(sid_rsp_valid[3]),
    .port3_sid_rsp_action(sid_rsp_action[3]),
    .port3_sid_rsp_dest(sid_rsp_dest[3]),
    .port3_sid_rsp_stream(sid_rsp_stream[3]),
    .port3_sid_rsp_hit(sid_rsp_hit[3]),
    .port3_sid_rsp_metered(sid_rsp_metered[3]),
    .port3_sid_rsp_max_sdu(sid_rsp_max_sdu[3]),
    .psfp_decision_valid(psfp_decision_valid),
    .psfp_decision_port(psfp_decision_port),
    .psfp_decision_express(psfp_decision_express),
    .psfp_decision_class(psfp_decision_class),
    .psfp_decision_dest(psfp_decision_dest),
    .psfp_decision_stream(psfp_decision_stream),
    .psfp_decision_hit(psfp_decision_hit),
    .psfp_decision_metered(psfp_decision_metered),
    .psfp_decision_max_sdu(psfp_decision_max_sdu),
    .psfp_decision_queued(psfp_decision_queued),
    .psfp_decision_open(psfp_decision_open)
  );

  // Time base
  ptp_timer u_ptp (
    .clk(clk),
    .rst_n(core_rst_n),
    .ptp_incr(ptp_incr),
    .ptp_set_ns(ptp_set_ns),
    .ptp_set_sec(ptp_set_sec),
    .ptp_offset(ptp_offset),
    .ptp_load(ptp_load),
    .ptp_latch(ptp_latch),
    .ptp_add(ptp_add),
    .ptp_read_ns(ptp_read_ns),
    .ptp_read_sec(ptp_read_sec),
    .ptp_time(ptp_time),
    .ptp_cycles(ptp_cycles),
    .psfp_cycles(psfp_cycles)
  );

  // Registers and APB
  regs_core u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .bridge_request(bridge_request),
    .bridge_addr(bridge_addr),
    .bridge_wdata(bridge_wdata),
    .bridge_write(bridge_write),
    .bridge_acknowledge(bridge_acknowledge),
    .bridge_rdata(bridge_rdata),
    .bridge_err(bridge_err),
    .bridge_irq(bridge_irq),
    .bridge_core_ready(bridge_core_ready),
    .bridge_apb_ready(bridge_apb_ready),
    .psfp_cfg_req(psfp_cfg_req),
    .psfp_cfg_write(psfp_cfg_write),
    .psfp_cfg_addr(psfp_cfg_addr),
    .psfp_cfg_wdata(psfp_cfg_wdata),
    .psfp_cfg_ack(psfp_cfg_ack),
    .psfp_cfg_err(psfp_cfg_err),
    .psfp_cfg_rdata(psfp_cfg_rdata),
    .psfp_init_busy(psfp_init_busy),
    .psfp_drop_event(psfp_drop_event),
    .port_cfg_req(port_cfg_req),
    .port_cfg_write(port_cfg_write),
    .port_cfg_addr(port_cfg_addr),
    .port_cfg_wdata(port_cfg_wdata),
    .port_cfg_ack(port_cfg_ack),
    .port_cfg_err(port_cfg_err),
    .port_cfg_rdata(port_cfg_rdata),
    .port_evt_irq(port_evt_irq),
    .ptp_incr(ptp_incr),
    .ptp_set_ns(ptp_set_ns),
    .ptp_set_sec(ptp_set_sec),
    .ptp_offset(ptp_offset),
    .ptp_load(ptp_load),
    .ptp_latch(ptp_latch),
    .ptp_add(ptp_add),
    .ptp_read_ns(ptp_read_ns),
    .ptp_read_sec(ptp_read_sec)
  );

  apb_slave u_apb (
    .apb_clk(apb_clk),
    .apb_rst_n(apb_reset_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .bridge_request(bridge_request),
    .bridge_addr(bridge_addr),
    .bridge_wdata(bridge_wdata),
    .bridge_write(bridge_write),
    .bridge_acknowledge(bridge_acknowledge),
    .bridge_rdata(bridge_rdata),
    .bridge_err(bridge_err),
    .bridge_irq(bridge_irq),
    .bridge_apb_ready(bridge_apb_ready),
    .bridge_core_ready(bridge_core_ready)
  );

endmodule
