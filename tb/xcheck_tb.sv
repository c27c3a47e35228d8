// Outputs of a level after reset from an all-X start, with every input idle
`timescale 1ns/10ps

module xcheck_tb;

  localparam real CLK_HALF = 3.2;
  localparam real APB_HALF = 10.0;

  int reset_cycles;
  int settle_cycles;
  int run_cycles;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_en = 1'b0;
  logic rst_n = 1'b1;
  logic apb_rst_n = 1'b1;

  always #(CLK_HALF) clk = ~clk;
  always #(APB_HALF) apb_clk = ~apb_clk;

  // Idle inputs: XGMII Idle on every lane, no bus words, no requests
  localparam logic [63:0] IDLE_RXD = 64'h0707070707070707;
  localparam logic [7:0] IDLE_RXC = 8'hFF;

`ifdef XCHECK_LEVEL_SWITCH
  wire [63:0] pcs0_txd, pcs1_txd, pcs2_txd, pcs3_txd;
  wire [7:0] pcs0_txc, pcs1_txc, pcs2_txc, pcs3_txc;
  wire [31:0] apb_prdata;
  wire apb_pready, apb_pslverr, irq;
  wire [58:0] scan_out;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;

  tsn_switch dut (
    .clk, .rst_n, .apb_clk, .apb_rst_n,
    .pcs0_rxd(IDLE_RXD), .pcs0_rxc(IDLE_RXC), .pcs0_txd, .pcs0_txc,
    .pcs1_rxd(IDLE_RXD), .pcs1_rxc(IDLE_RXC), .pcs1_txd, .pcs1_txc,
    .pcs2_rxd(IDLE_RXD), .pcs2_rxc(IDLE_RXC), .pcs2_txd, .pcs2_txc,
    .pcs3_rxd(IDLE_RXD), .pcs3_rxc(IDLE_RXC), .pcs3_txd, .pcs3_txc,
    .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr('0), .apb_pwdata('0),
    .apb_prdata, .apb_pready, .apb_pslverr, .irq,
    .scan_en, .test_mode(1'b0), .scan_in('0), .scan_out
  );

  task automatic sample();
    watch("pcs0_txd", $countbits(pcs0_txd, 'x, 'z), 1'b1);
    watch("pcs0_txc", $countbits(pcs0_txc, 'x, 'z), 1'b1);
    watch("pcs1_txd", $countbits(pcs1_txd, 'x, 'z), 1'b1);
    watch("pcs1_txc", $countbits(pcs1_txc, 'x, 'z), 1'b1);
    watch("pcs2_txd", $countbits(pcs2_txd, 'x, 'z), 1'b1);
    watch("pcs2_txc", $countbits(pcs2_txc, 'x, 'z), 1'b1);
    watch("pcs3_txd", $countbits(pcs3_txd, 'x, 'z), 1'b1);
    watch("pcs3_txc", $countbits(pcs3_txc, 'x, 'z), 1'b1);
    watch("apb_prdata", $countbits(apb_prdata, 'x, 'z), apb_psel && apb_penable && !apb_pwrite && apb_pready);
    watch("apb_pready", $countbits(apb_pready, 'x, 'z), 1'b1);
    watch("apb_pslverr", $countbits(apb_pslverr, 'x, 'z), 1'b1);
    watch("irq", $countbits(irq, 'x, 'z), 1'b1);
    watch("scan_out", $countbits(scan_out, 'x, 'z), scan_en);
  endtask
`else
  wire [12:0] scan_out;
  wire [63:0] pcs_txd;
  wire [7:0] pcs_txc;
  wire [63:0] xbi_data;
  wire [7:0] xbi_ctrl;
  wire xbi_qreq;
  wire [3:0] xbi_qreq_dest;
  wire [2:0] xbi_qreq_class;
  wire xbi_qreq_express;
  wire [7:0] xbo_credit;
  wire sid_req_valid;
  wire [62:0] sid_req_key;
  wire [6:0] sid_req_group;
  wire [31:0] sid_req_hash;
  wire [2:0] sid_req_class;
  wire sid_req_express;
  wire sid_req_queued;
  wire sid_req_open;
  wire sid_end_valid;
  wire [7:0] sid_end_stream;
  wire [10:0] sid_end_length;
  wire sid_end_debit;
  wire cfg_ack, cfg_err;
  wire [31:0] cfg_rdata;
  wire [3:0] evt_irq;

  tsn_port dut (
    .clk, .rst_n, .scan_en, .test_mode(1'b0), .scan_in('0), .scan_out,
    .pcs_rxd(IDLE_RXD), .pcs_rxc(IDLE_RXC), .pcs_txd, .pcs_txc,
    .xbi_data, .xbi_ctrl, .xbi_qreq, .xbi_qreq_dest, .xbi_qreq_class, .xbi_qreq_express, .xbi_qgrant(1'b0),
    .xbo_data('0), .xbo_ctrl('0), .xbo_credit,
    .sid_req_valid, .sid_req_key, .sid_req_group, .sid_req_hash, .sid_req_class, .sid_req_express, .sid_req_queued, .sid_req_open,
    .sid_rsp_valid(1'b0), .sid_rsp_action('0), .sid_rsp_dest('0), .sid_rsp_stream('0), .sid_rsp_hit(1'b0),
    .sid_rsp_metered(1'b0), .sid_rsp_max_sdu('0),
    .sid_end_valid, .sid_end_stream, .sid_end_length, .sid_end_debit,
    .ptp_time('0), .ptp_cycles('0),
    .cfg_req(1'b0), .cfg_write(1'b0), .cfg_addr('0), .cfg_wdata('0), .cfg_ack, .cfg_err, .cfg_rdata,
    .evt_irq
  );

  task automatic sample();
    watch("scan_out", $countbits(scan_out, 'x, 'z), scan_en);
    watch("pcs_txd", $countbits(pcs_txd, 'x, 'z), 1'b1);
    watch("pcs_txc", $countbits(pcs_txc, 'x, 'z), 1'b1);
    watch("xbi_data", $countbits(xbi_data, 'x, 'z), xbi_ctrl[0]);
    watch("xbi_ctrl[0]", $countbits(xbi_ctrl[0], 'x, 'z), 1'b1);
    watch("xbi_ctrl[7:1]", $countbits(xbi_ctrl[7:1], 'x, 'z), xbi_ctrl[0]);
    watch("xbi_qreq", $countbits(xbi_qreq, 'x, 'z), 1'b1);
    watch("xbi_qreq_dest", $countbits(xbi_qreq_dest, 'x, 'z), xbi_qreq);
    watch("xbi_qreq_class", $countbits(xbi_qreq_class, 'x, 'z), xbi_qreq);
    watch("xbi_qreq_express", $countbits(xbi_qreq_express, 'x, 'z), xbi_qreq);
    watch("xbo_credit", $countbits(xbo_credit, 'x, 'z), 1'b1);
    watch("sid_req_valid", $countbits(sid_req_valid, 'x, 'z), 1'b1);
    watch("sid_req_key", $countbits(sid_req_key, 'x, 'z), sid_req_valid);
    watch("sid_req_group", $countbits(sid_req_group, 'x, 'z), sid_req_valid);
    watch("sid_req_hash", $countbits(sid_req_hash, 'x, 'z), sid_req_valid);
    watch("sid_req_class", $countbits(sid_req_class, 'x, 'z), sid_req_valid);
    watch("sid_req_express", $countbits(sid_req_express, 'x, 'z), sid_req_valid);
    watch("sid_req_queued", $countbits(sid_req_queued, 'x, 'z), sid_req_valid);
    watch("sid_req_open", $countbits(sid_req_open, 'x, 'z), sid_req_valid);
    watch("sid_end_valid", $countbits(sid_end_valid, 'x, 'z), 1'b1);
    watch("sid_end_stream", $countbits(sid_end_stream, 'x, 'z), sid_end_valid);
    watch("sid_end_length", $countbits(sid_end_length, 'x, 'z), sid_end_valid);
    watch("sid_end_debit", $countbits(sid_end_debit, 'x, 'z), 1'b1);
    watch("cfg_ack", $countbits(cfg_ack, 'x, 'z), 1'b1);
    watch("cfg_err", $countbits(cfg_err, 'x, 'z), 1'b1);
    watch("cfg_rdata", $countbits(cfg_rdata, 'x, 'z), cfg_ack);
    watch("evt_irq", $countbits(evt_irq, 'x, 'z), 1'b1);
  endtask
`endif

  // Per output, after release: cycles unknown and the last of them, cycles unknown while its valid is not
  // low (exposed) and the last of them, and the most unknown bits. Data behind a valid may stay unknown while the valid is low.
  int cycle = -1;
  int unknown_cycles [string];
  int exposed_cycles [string];
  int last_unknown [string];
  int last_exposed [string];
  int widest [string];
  string order [$];

  function automatic void watch(string name, int unknown_bits, logic valid);
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      exposed_cycles[name] = 0;
      last_unknown[name] = -1;
      last_exposed[name] = -1;
      widest[name] = 0;
      order.push_back(name);
    end
    if (cycle < 0 || unknown_bits == 0) return;
    unknown_cycles[name]++;
    last_unknown[name] = cycle;
    if (unknown_bits > widest[name]) widest[name] = unknown_bits;
    if (valid !== 1'b0) begin
      exposed_cycles[name]++;
      last_exposed[name] = cycle;
    end
  endfunction

  always @(negedge clk) begin
    if (rst_n) cycle++;
    sample();
  end

  initial begin
    int failed;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 40;
    if (!$value$plusargs("settle_cycles=%d", settle_cycles)) settle_cycles = 260;
    if (!$value$plusargs("run_cycles=%d", run_cycles)) run_cycles = 500;

    // Both resets together, for longer than the 200 ns minimum on both clocks. They fall after time 0,
    // because a value set at time 0 may reach an always block before it waits for the edge.
    #1;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (reset_cycles) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b1;
    wait (cycle == run_cycles);
    #1;

    failed = 0;
    foreach (order[index]) begin
      string name;
      bit late;
      name = order[index];
      late = last_exposed[name] >= settle_cycles;
      failed += late;
      $display("XCHECK %s unknown_cycles %0d last_unknown %0d exposed_cycles %0d last_exposed %0d widest %0d %s",
               name, unknown_cycles[name], last_unknown[name], exposed_cycles[name], last_exposed[name], widest[name],
               late ? "FAIL" : "pass");
    end
    $display("XCHECK cycles %0d settle %0d", run_cycles, settle_cycles);
    if (failed) $error("XCHECK %0d outputs unknown after cycle %0d", failed, settle_cycles);
    $finish;
  end

endmodule
