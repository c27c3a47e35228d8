`timescale 1ns / 1ps

// Partition-level testbench of tsn_port: crossbar lanes in, PCS transmit out
// As the top it runs one case per +test=NAME. Placed inside the top's testbench it waits for
// embedded_start, runs every case, and leaves its error count for that bench when finished is set.
module tsn_port_tb;
  import tsn_pkg::*;
  import tsn_model_pkg::*;

  // Clock and reset

  real period_ns = 6.4;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  bit clock_on = 1'b0;

  // The clock stops with the cases, so an idle copy costs the top's other runs nothing
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.4;
    forever begin
      wait (clock_on);
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // Device under test

  logic [63:0]  pcs_rxd = {8{XGMII_IDLE}};
  logic [7:0]   pcs_rxc = 8'hFF;
  wire  [63:0]  pcs_txd;
  wire  [7:0]   pcs_txc;
  logic [191:0] xbo_data = '0;
  logic [23:0]  xbo_ctrl = '0;
  wire  [7:0]   xbo_credit;
  logic [79:0]  ptp_time = '0;
  logic [31:0]  ptp_cycles = '0;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [9:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  wire          cfg_ack;
  wire          cfg_err;
  wire  [31:0]  cfg_rdata;
  wire  [63:0]  xbi_data;
  wire  [7:0]   xbi_ctrl;
  wire          xbi_qreq;
  wire  [3:0]   xbi_qreq_dest;
  wire  [2:0]   xbi_qreq_class;
  wire          xbi_qreq_express;
  wire          sid_req_valid;
  wire  [62:0]  sid_req_key;
  wire  [6:0]   sid_req_group;
  wire  [31:0]  sid_req_hash;
  wire  [2:0]   sid_req_class;
  wire          sid_req_express;
  wire          sid_req_queued;
  wire          sid_req_open;
  wire          sid_end_valid;
  wire  [7:0]   sid_end_stream;
  wire  [10:0]  sid_end_length;
  wire          sid_end_debit;
  wire  [3:0]   evt_irq;

  tsn_port dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (),
    .pcs_rxd          (pcs_rxd),
    .pcs_rxc          (pcs_rxc),
    .pcs_txd          (pcs_txd),
    .pcs_txc          (pcs_txc),
    .xbi_data         (xbi_data),
    .xbi_ctrl         (xbi_ctrl),
    .xbi_qreq         (xbi_qreq),
    .xbi_qreq_dest    (xbi_qreq_dest),
    .xbi_qreq_class   (xbi_qreq_class),
    .xbi_qreq_express (xbi_qreq_express),
    .xbi_qgrant       (1'b0),
    .xbo_data         (xbo_data),
    .xbo_ctrl         (xbo_ctrl),
    .xbo_credit       (xbo_credit),
    .sid_req_valid    (sid_req_valid),
    .sid_req_key      (sid_req_key),
    .sid_req_group    (sid_req_group),
    .sid_req_hash     (sid_req_hash),
    .sid_req_class    (sid_req_class),
    .sid_req_express  (sid_req_express),
    .sid_req_queued   (sid_req_queued),
    .sid_req_open     (sid_req_open),
    .sid_rsp_valid    (1'b0),
    .sid_rsp_action   (ACTION_DROP),
    .sid_rsp_dest     (4'd0),
    .sid_rsp_stream   (8'd0),
    .sid_rsp_hit      (1'b0),
    .sid_rsp_metered  (1'b0),
    .sid_rsp_max_sdu  (11'd0),
    .sid_end_valid    (sid_end_valid),
    .sid_end_stream   (sid_end_stream),
    .sid_end_length   (sid_end_length),
    .sid_end_debit    (sid_end_debit),
    .ptp_time         (ptp_time),
    .ptp_cycles       (ptp_cycles),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_err          (cfg_err),
    .cfg_rdata        (cfg_rdata),
    .evt_irq          (evt_irq)
  );

  // Port register offsets (interface.rst), sent as word addresses
  localparam logic [11:0] PREEMPT     = 12'h008;
  localparam logic [11:0] MAX_SDU_0   = 12'h020;
  localparam logic [11:0] GATE_CTRL   = 12'h080;
  localparam logic [11:0] GATE_STATUS = 12'h084;
  localparam logic [11:0] GATE_CYCLE  = 12'h090;
  localparam logic [11:0] GATE_LENGTH = 12'h094;
  localparam logic [11:0] GATE_ADDR   = 12'h098;
  localparam logic [11:0] GATE_DATA   = 12'h09C;

  // Reporting

  string case_names[$] = '{"lane_hold", "page_full", "gate_queue", "withdrawn_express", "continuation_race",
                          "pick_behind", "stored_slack", "bank_write"};
  int errors = 0;
  string test_name = "";
  bit standalone = 1'b0;
  bit embedded_start = 1'b0;
  bit finished = 1'b0;
  longint cyc = 0;
  longint watchdog_end = 0;

  function automatic void finish_bench();
    finished = 1'b1;
    clock_on = 1'b0;
    if (!standalone) return;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
      $error("bench failed");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cyc, message);
    if (errors >= 25) finish_bench();
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cyc, message);
  endfunction

  always @(posedge clk) begin
    cyc <= cyc + 1;
    if (clock_on && !finished && cyc > watchdog_end) begin
      fail($sformatf("watchdog: partition case %s did not finish by cycle %0d", test_name, watchdog_end));
      finish_bench();
    end
  end

  // Time base, 6.4 ns a cycle with a 24-bit fraction, and the cycle count
  // A case sets jump_cycle to move the time 41.1 us ahead in that cycle, which the gates take as a jump.
  localparam longint JUMP_NS = 41_100;

  logic [47:0] time_sec = '0;
  logic [55:0] time_ns = '0;
  longint jump_cycle = -1;

  always @(negedge clk) begin
    time_ns = time_ns + 56'h0666_6666;
    if (cyc == jump_cycle) time_ns = time_ns + (56'(JUMP_NS) << 24);
    if (time_ns[55:24] >= 32'd1_000_000_000) begin
      time_ns[55:24] = time_ns[55:24] - 32'd1_000_000_000;
      time_sec = time_sec + 48'd1;
    end
    ptp_time <= {time_sec, time_ns[55:24]};
    ptp_cycles <= ptp_cycles + 32'd1;
  end

  // Crossbar lane drivers
  // Each lane plays its plan of bus words, one a cycle, and idles where the plan is empty. A
  // descriptor records the cycle in which it is on xbo_*, and a last word the cycle of the frame's end.

  localparam int PLAN_CYCLES = 65536;

  logic [71:0] plan_word [3][PLAN_CYCLES];
  int          plan_owner [3][PLAN_CYCLES];
  longint      lane_tail [3] = '{0, 0, 0};
  longint      desc_cycle [int];
  longint      last_cycle [int];

  initial
    for (int lane = 0; lane < 3; lane++)
      for (int slot = 0; slot < PLAN_CYCLES; slot++) plan_word[lane][slot] = 72'd0;

  always @(negedge clk) begin
    logic [71:0] word;
    int slot;
    slot = int'(cyc % PLAN_CYCLES);
    for (int lane = 0; lane < 3; lane++) begin
      word = plan_word[lane][slot];
      xbo_ctrl[8*lane +: 8] <= word[71:64];
      xbo_data[64*lane +: 64] <= word[63:0];
      if (word[64 + CTRL_FIRST]) desc_cycle[plan_owner[lane][slot]] = cyc;
      if (word[64 + CTRL_LAST]) last_cycle[plan_owner[lane][slot]] = cyc;
      plan_word[lane][slot] = 72'd0;
    end
  end

  function automatic logic [71:0] descriptor(int class_id, bit express, bit queued);
    logic [7:0] control = '0;
    logic [63:0] data = '0;
    data[DESC_CYCLES_LSB +: 32] = ptp_cycles;
    data[DESC_CLASS_LSB +: 3] = 3'(class_id);
    data[DESC_QUEUED] = queued;
    control[CTRL_VALID] = 1'b1;
    control[CTRL_EXPRESS] = express;
    control[CTRL_FIRST] = 1'b1;
    return {control, data};
  endfunction

  // Data words of a frame, the last with its byte count
  function automatic void frame_words(bytes_t data, bit express, ref logic [71:0] words[$]);
    for (int start = 0; start < data.size(); start += 8) begin
      logic [7:0] control = '0;
      logic [63:0] value = '0;
      int count = (data.size() - start < 8) ? data.size() - start : 8;
      for (int i = 0; i < count; i++) value[8*i +: 8] = data[start + i];
      control[CTRL_VALID] = 1'b1;
      control[CTRL_EXPRESS] = express;
      if (start + 8 >= data.size()) begin
        control[CTRL_LAST] = 1'b1;
        control[CTRL_BYTES +: 3] = 3'(count - 1);
      end
      words.push_back({control, value});
    end
  endfunction

  // Words are planned from the next cycle on, behind what the lane already has
  function automatic void queue_word(int lane, logic [71:0] word, int owner);
    if (lane_tail[lane] <= cyc) lane_tail[lane] = cyc + 1;
    plan_word[lane][int'(lane_tail[lane] % PLAN_CYCLES)] = word;
    plan_owner[lane][int'(lane_tail[lane] % PLAN_CYCLES)] = owner;
    lane_tail[lane]++;
  endfunction

  function automatic void queue_from(int lane, longint start);
    if (lane_tail[lane] < start) lane_tail[lane] = start;
  endfunction

  // Frames sent and expected at the transmit port

  bytes_t sent_data [int];
  int     sent_class [int];
  bit     expected [int];
  bit     may_error [int];
  bit     may_pass [int];
  longint arrived_at [int];
  int unsigned next_uid = 1;

  function automatic int new_frame(int length, int class_id, bit expect_it);
    int uid = int'(next_uid++);
    sent_data[uid] = build_frame({8'h02, 8'h10, 24'd0, 8'(uid)}, 32'(uid), 1'b0, 12'd0, 3'd0,
                                 16'h88B5, length, 32'h5eed);
    sent_class[uid] = class_id;
    expected[uid] = expect_it;
    may_error[uid] = !expect_it;
    may_pass[uid] = 1'b0;
    return uid;
  endfunction

  function automatic void send_whole(int lane, int uid, bit express, bit queued = 1'b0);
    logic [71:0] words[$];
    frame_words(sent_data[uid], express, words);
    queue_word(lane, descriptor(sent_class[uid], express, queued), uid);
    foreach (words[i]) queue_word(lane, words[i], uid);
  endfunction

  // Transmit monitor
  // Collects each packet from Start to Terminate: five preamble bytes, two delimiter bytes (SMD-E,
  // SMD-S, or SMD-C and a fragment count), then the data and the FCS or mCRC, least significant byte
  // first. Fragments of a preemptable frame are joined before the frame is checked.

  typedef struct {
    int     uid;
    longint start;
    longint start_byte;
    longint stop;
    bit     express;
    int     length;
    bit     final_fragment;
  } packet_record_t;

  bit     in_packet = 1'b0;
  bytes_t packet;
  bit     packet_bad = 1'b0;
  longint packet_start = 0;
  longint packet_start_byte = 0;
  longint gate_open_cycle = 0;
  int     packets_seen = 0;
  packet_record_t packet_log[$];
  longint started_at [int];

  // Non-final fragments carry at least (1 + add_frag_size) x 64 bytes with the mCRC
  int     monitor_frag_size = 0;

  // Preemptable frame between its fragments
  bit     frame_open = 1'b0;
  bytes_t open_data;
  int     open_uid = 0;
  int     open_frame_count = 0;
  int     open_fragment_count = 0;
  longint open_start = 0;

  function automatic int smd_index(byte unsigned value, bit continuation);
    for (int count = 0; count < 4; count++)
      if (value == (continuation ? smd_continue(count) : smd_start(count))) return count;
    return -1;
  endfunction

  function automatic void frame_done(bytes_t data, bit crc_good, longint first_start);
    int uid = int'(frame_uid(data));
    if (!crc_good) begin
      // An errored frame may show up with a bad FCS, but never one the bench expects whole
      if (sent_data.exists(uid) && may_error[uid]) note($sformatf("frame %0d sent with a bad FCS", uid));
      else fail($sformatf("packet with a bad FCS or framing at cycle %0d (number %0d)", packet_start, uid));
      return;
    end
    if (!sent_data.exists(uid) || !(expected[uid] || may_pass[uid])) begin
      fail($sformatf("frame %0d at cycle %0d was not expected with a good FCS", uid, first_start));
    end else if (arrived_at.exists(uid)) begin
      fail($sformatf("frame %0d sent twice", uid));
    end else if (data != sent_data[uid]) begin
      fail($sformatf("frame %0d arrived changed", uid));
    end else begin
      arrived_at[uid] = first_start;
      note($sformatf("frame %0d of class %0d, %0d bytes, Start at cycle %0d", uid, sent_class[uid], data.size(), first_start));
    end
  endfunction

  function automatic void check_fragment_size(packet_record_t record);
    if (record.length + 4 < 64 * (1 + monitor_frag_size))
      fail($sformatf("fragment of frame %0d at cycle %0d carries %0d data bytes and the mCRC, below %0d for add_frag_size %0d",
                     record.uid, record.start, record.length, 64 * (1 + monitor_frag_size), monitor_frag_size));
  endfunction

  function automatic void packet_done(longint packet_stop);
    bytes_t body;
    logic [31:0] crc;
    int frame_count;
    int fragment_count;
    packet_record_t record;
    packets_seen++;
    if (packet.size() < 7 + 64) begin
      fail($sformatf("packet of %0d bytes after Start", packet.size()));
      return;
    end
    for (int i = 0; i < 5; i++)
      if (packet[i] != PREAMBLE) packet_bad = 1'b1;
    for (int i = 7; i < packet.size() - 4; i++) body.push_back(packet[i]);
    crc = {packet[packet.size() - 1], packet[packet.size() - 2], packet[packet.size() - 3], packet[packet.size() - 4]};
    record.start = packet_start;
    record.start_byte = packet_start_byte;
    record.stop = packet_stop;
    record.express = packet[5] == PREAMBLE && packet[6] == SMD_E;
    record.length = body.size();
    record.final_fragment = 1'b1;

    // Express frame, or the first packet of a preemptable one
    if (packet[5] == PREAMBLE) begin
      frame_count = smd_index(packet[6], 1'b0);
      if (!record.express && frame_count < 0) begin
        fail($sformatf("packet starts with delimiter %02x", packet[6]));
        return;
      end
      record.uid = int'(frame_uid(body));
      if (!record.express && frame_open)
        fail($sformatf("first fragment of frame %0d while frame %0d is open", record.uid, open_uid));
      if (!record.express && !packet_bad && crc == mcrc_of(body)) begin
        record.final_fragment = 1'b0;
        packet_log.push_back(record);
        check_fragment_size(record);
        frame_open = 1'b1;
        open_data = body;
        open_uid = record.uid;
        open_frame_count = frame_count;
        open_fragment_count = 0;
        open_start = packet_start;
        return;
      end
      packet_log.push_back(record);
      frame_done(body, !packet_bad && crc == fcs_of(body), packet_start);
      return;
    end

    // Continuation of the open frame
    frame_count = smd_index(packet[5], 1'b1);
    fragment_count = smd_index(packet[6], 1'b0);
    if (frame_count < 0 || fragment_count < 0) begin
      fail($sformatf("packet starts with delimiter bytes %02x %02x", packet[5], packet[6]));
      return;
    end
    if (!frame_open) begin
      fail($sformatf("continuation at cycle %0d with no open frame", packet_start));
      return;
    end
    record.uid = open_uid;
    if (frame_count != open_frame_count || fragment_count != open_fragment_count)
      fail($sformatf("continuation of frame %0d with frame count %0d and fragment count %0d, expected %0d and %0d",
                     open_uid, frame_count, fragment_count, open_frame_count, open_fragment_count));
    foreach (body[i]) open_data.push_back(body[i]);
    if (!packet_bad && crc == mcrc_of(open_data)) begin
      record.final_fragment = 1'b0;
      packet_log.push_back(record);
      check_fragment_size(record);
      open_fragment_count = (open_fragment_count + 1) % 4;
      return;
    end
    packet_log.push_back(record);
    frame_open = 1'b0;
    frame_done(open_data, !packet_bad && crc == fcs_of(open_data), open_start);
  endfunction

  always @(posedge clk) begin
    logic control;
    logic [7:0] value;
    if (rst_n) begin
      for (int lane = 0; lane < 8; lane++) begin
        control = pcs_txc[lane];
        value = pcs_txd[8*lane +: 8];
        if (control && value == XGMII_START) begin
          if (in_packet) fail("Start inside a packet");
          if (lane != 0 && lane != 4) fail($sformatf("Start in lane %0d", lane));
          in_packet = 1'b1;
          packet_bad = 1'b0;
          packet.delete();
          packet_start = cyc;
          packet_start_byte = 8 * cyc + lane;
        end else if (in_packet && control && value == XGMII_TERMINATE) begin
          in_packet = 1'b0;
          packet_done(cyc);
        end else if (in_packet && control) begin
          packet_bad = 1'b1;
        end else if (in_packet) begin
          packet.push_back(value);
          // A frame's number is known from its twelfth data byte, so a case can wait for its Start
          if (packet.size() == 19 && packet[5] == PREAMBLE && packet[13] == 8'h02 && packet[14] == 8'hB5)
            started_at[{packet[15], packet[16], packet[17], packet[18]}] = packet_start;
        end else if (!control) begin
          fail($sformatf("data byte %02x outside a packet in lane %0d", value, lane));
        end
      end
    end
  end

  // Register access: a one-cycle request, answered by cfg_ack

  task automatic cfg_access(input bit write, input logic [11:0] offset, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int wait_count = 0;
    @(negedge clk);
    cfg_req <= 1'b1;
    cfg_write <= write;
    cfg_addr <= offset[11:2];
    cfg_wdata <= wdata;
    @(negedge clk);
    cfg_req <= 1'b0;
    while (!cfg_ack) begin
      @(negedge clk);
      if (++wait_count > 40) begin
        fail($sformatf("no cfg_ack for offset %03x", offset));
        break;
      end
    end
    rdata = cfg_rdata;
    error = cfg_err;
  endtask

  task automatic reg_write(logic [11:0] offset, logic [31:0] value);
    logic [31:0] unused;
    bit error;
    cfg_access(1'b1, offset, value, unused, error);
    if (error) fail($sformatf("write of %08x to %03x failed", value, offset));
    if (offset == PREEMPT) monitor_frag_size = int'(value[9:8]);
  endtask

  task automatic reg_read(logic [11:0] offset, output logic [31:0] value);
    bit error;
    cfg_access(1'b0, offset, 32'd0, value, error);
    if (error) fail($sformatf("read of %03x failed", offset));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_lanes_empty();
    while (cyc < lane_tail[0] || cyc < lane_tail[1] || cyc < lane_tail[2]) @(negedge clk);
  endtask

  // Every expected frame must arrive, then the port must stay quiet
  task automatic wait_arrivals(int limit);
    int missing;
    longint deadline = cyc + limit;
    do begin
      missing = 0;
      foreach (expected[uid]) if (expected[uid] && !arrived_at.exists(uid)) missing++;
      @(negedge clk);
    end while (missing != 0 && cyc < deadline);
    foreach (expected[uid])
      if (expected[uid] && !arrived_at.exists(uid)) fail($sformatf("frame %0d never arrived", uid));
    wait_cycles(300);
    if (in_packet) fail("a packet is still open at the end");
  endtask

  // A new gate list made operational, and for a list of one entry its states in GATE_STATUS
  task automatic change_gates(logic [31:0] entries[$], int cycle_ns);
    logic [31:0] value;
    reg_write(GATE_ADDR, 32'd0);
    foreach (entries[j]) reg_write(GATE_DATA, entries[j]);
    reg_write(GATE_LENGTH, 32'(entries.size()));
    reg_write(GATE_CYCLE, 32'(cycle_ns));
    reg_write(GATE_CTRL, 32'd3);
    for (int polls = 0; polls < 400; polls++) begin
      reg_read(GATE_CTRL, value);
      if (!value[1]) break;
    end
    if (value[1]) fail("gate list change does not finish");
    // List writes fail while the new list is copied into the administrative half
    for (int polls = 0; polls < 400; polls++) begin
      reg_read(GATE_STATUS, value);
      if (!value[0]) break;
    end
    if (value[0]) fail("gate list copy does not finish");
    if (entries.size() == 1) begin
      reg_read(GATE_STATUS, value);
      if (value[15:8] != entries[0][31:24])
        fail($sformatf("GATE_STATUS reads gates %02x, expected %02x", value[15:8], entries[0][31:24]));
    end
  endtask

  task automatic start_up();
    #1 rst_n = 1'b0;
    in_packet = 1'b0;
    frame_open = 1'b0;
    monitor_frag_size = 0;
    wait_cycles(40);
    rst_n = 1'b1;
    // Lists and tables are initialised in 256 cycles after the release
    wait_cycles(300);
  endtask

  // Stored frame and express frame on one lane, one cycle apart
  // The first descriptor is a frame received as preemptable, so it is stored. The next cycle brings
  // an express frame on the same lane, which interrupts it before its first data word. An express
  // frame of another class is bypassed to the transmitter, with its Start on pcs_txd three cycles
  // after its descriptor is on xbo_* (cycles 11 to 14 of the cut-through budget). One of the same
  // class must not pass the stored frame that is not yet linked, so it is stored too and cannot
  // start before its own last word has arrived.
  task automatic lane_hold_case(int lane, int stored_class, int express_class, bit queued);
    logic [71:0] stored_words[$];
    logic [71:0] express_words[$];
    int stored = new_frame(120, stored_class, 1'b1);
    int quick = new_frame(64, express_class, 1'b1);
    frame_words(sent_data[stored], 1'b0, stored_words);
    frame_words(sent_data[quick], 1'b1, express_words);
    queue_word(lane, descriptor(stored_class, 1'b0, queued), stored);
    queue_word(lane, descriptor(express_class, 1'b1, 1'b0), quick);
    foreach (express_words[i]) queue_word(lane, express_words[i], quick);
    foreach (stored_words[i]) queue_word(lane, stored_words[i], stored);
    wait_lanes_empty();
    wait_arrivals(2000);
    if (!arrived_at.exists(quick)) return;
    note($sformatf("lane %0d: express frame %0d of class %0d beside stored frame %0d of class %0d, descriptor at cycle %0d, last word at %0d, Start at %0d",
                   lane, quick, express_class, stored, stored_class, desc_cycle[quick], last_cycle[quick], arrived_at[quick]));
    if (express_class != stored_class) begin
      if (arrived_at[quick] > desc_cycle[quick] + 3)
        fail($sformatf("express frame %0d of class %0d on lane %0d started %0d cycles after its descriptor, beside a stored frame of class %0d; the bypass allows 3",
                       quick, express_class, lane, arrived_at[quick] - desc_cycle[quick], stored_class));
    end else begin
      if (arrived_at[quick] <= last_cycle[quick])
        fail($sformatf("express frame %0d of class %0d on lane %0d started at cycle %0d, before its last word (cycle %0d), ahead of a stored frame of its class on the lane",
                       quick, express_class, lane, arrived_at[quick], last_cycle[quick]));
    end
  endtask

  task automatic run_lane_hold();
    int lone;
    watchdog_end = cyc + 8000;

    // Reference: a lone express frame is bypassed
    lone = new_frame(64, 0, 1'b1);
    send_whole(1, lone, 1'b1);
    wait_lanes_empty();
    wait_arrivals(1000);
    if (arrived_at.exists(lone) && arrived_at[lone] > desc_cycle[lone] + 3)
      fail($sformatf("lone express frame started %0d cycles after its descriptor", arrived_at[lone] - desc_cycle[lone]));

    for (int lane = 0; lane < 3; lane++) begin
      lane_hold_case(lane, 1, 0, 1'b0);
      lane_hold_case(lane, 0, 1, 1'b1);
      lane_hold_case(lane, 0, 0, 1'b0);
      lane_hold_case(lane, 1, 1, 1'b1);
    end
  endtask

  // Express frame while every page of the buffer is taken
  // Both gates are closed while four frames of 1536 bytes, 13 pages each, are stored. A fifth takes
  // the last pages and then finds none, so it is cut off. An express frame arrives in that time, and
  // the closed gate keeps it from the bypass. No frame that could not be stored whole may leave with
  // a good FCS, the four stored frames leave once the gates open, and the buffer then works as before.
  task automatic run_page_full();
    longint start;
    int held[4];
    int cut_off;
    int no_room;
    int probe[2];
    int packets_before;
    watchdog_end = cyc + 8000;

    reg_write(MAX_SDU_0, 32'd1536);
    reg_write(MAX_SDU_0 + 12'h004, 32'd1536);

    // Every gate closed over one 2 us entry
    change_gates('{{8'h00, 24'd2000}}, 2000);

    for (int k = 0; k < 4; k++) held[k] = new_frame(1536, k % 2, 1'b1);
    cut_off = new_frame(1536, 1, 1'b0);
    no_room = new_frame(64, 0, 1'b0);
    may_pass[no_room] = 1'b1;

    // One descriptor a cycle reaches the egress, so the lanes start a cycle apart. The fifth frame
    // holds the last free page from about its 150th word until it is cut off near its 176th.
    packets_before = packets_seen;
    start = cyc + 10;
    queue_from(0, start);
    send_whole(0, held[0], 1'b0);
    send_whole(0, held[2], 1'b0);
    queue_from(1, start + 1);
    send_whole(1, held[1], 1'b0);
    queue_from(1, start + 400);
    send_whole(1, cut_off, 1'b0);
    queue_from(2, start + 2);
    send_whole(2, held[3], 1'b0);
    queue_from(2, start + 400 + 162);
    send_whole(2, no_room, 1'b1);
    wait_lanes_empty();
    wait_cycles(200);
    if (packets_seen != packets_before)
      fail($sformatf("%0d packets left under the closed gates", packets_seen - packets_before));

    gate_open_cycle = cyc;
    reg_write(GATE_CTRL, 32'd0);
    wait_arrivals(4000);
    probe[0] = new_frame(64, 0, 1'b1);
    probe[1] = new_frame(200, 1, 1'b1);
    send_whole(0, probe[0], 1'b1);
    queue_from(1, cyc + 20);
    send_whole(1, probe[1], 1'b0);
    wait_lanes_empty();
    wait_arrivals(2000);
    foreach (held[k])
      if (arrived_at.exists(held[k]) && arrived_at[held[k]] < gate_open_cycle)
        fail($sformatf("frame %0d started before its gate opened", held[k]));
  endtask

  // Second frame of a class queue under a gate window that does not saturate
  // Two short frames of class 1 are stored behind closed gates. The next list opens both gates for
  // 900 ns of every 2000 ns, less than the 1248 ns at which the close time saturates, so the guard
  // band judges each frame by its length. Both fit in one window (99 ns each), so both must leave.
  task automatic run_gate_queue();
    int first;
    int second;
    int packets_before;
    watchdog_end = cyc + 8000;
    change_gates('{{8'h00, 24'd2000}}, 2000);

    packets_before = packets_seen;
    first = new_frame(100, 1, 1'b1);
    second = new_frame(100, 1, 1'b1);
    send_whole(0, first, 1'b0);
    send_whole(0, second, 1'b0);
    wait_lanes_empty();
    wait_cycles(100);
    if (packets_seen != packets_before)
      fail($sformatf("%0d packets left under the closed gates", packets_seen - packets_before));

    change_gates('{{8'h03, 24'd900}, {8'h00, 24'd1100}}, 2000);
    wait_arrivals(3000);
  endtask

  // Express frame withdrawn while the preemptable frame it cut waits
  // A stored preemptable frame of class 0 is on the line when a cut-through express frame of class
  // 1 arrives, and a jump of the time base closes every gate in a cycle swept across the cut. An
  // express frame that has not started by then is withdrawn until the list is realigned, about 340
  // cycles later. Once no express frame is ready, the preemptable frame must continue at the minimum
  // gap, whole and with nothing else between its fragments. The withdrawn frame must then leave
  // ahead of a preemptable frame stored in the meantime, and a later express frame must still cut that one.
  localparam int RESUME_CYCLES = 24;

  // A frame popped before the jump closes the gates can still start up to 45 ns after it
  localparam int POPPED_START_CYCLES = 7;

  typedef struct {
    longint express_start;
    longint cut_end;
  } round_times_t;

  task automatic wait_started(int uid, int limit, output bit seen);
    longint deadline = cyc + limit;
    while (!started_at.exists(uid) && cyc < deadline) @(negedge clk);
    seen = started_at.exists(uid);
    if (!seen) fail($sformatf("frame %0d did not start within %0d cycles", uid, limit));
  endtask

  function automatic void fragments_of(int uid, ref packet_record_t fragments[$]);
    fragments.delete();
    foreach (packet_log[i])
      if (packet_log[i].uid == uid && !packet_log[i].express) fragments.push_back(packet_log[i]);
  endfunction

  // One round: offset is the step's cycle after the express descriptor, or none for a reference
  task automatic withdrawn_round(int add_frag_size, bit with_step, int offset, output round_times_t times);
    int held;
    int quick;
    int later;
    int cutter;
    longint express_cycle;
    longint step_cycle;
    longint reference;
    bit seen;
    string label;
    packet_record_t fragments[$];
    packet_record_t later_fragments[$];
    times = '{-1, -1};
    label = with_step ? $sformatf("add_frag_size %0d, step %0d cycles after the express descriptor", add_frag_size, offset)
                      : $sformatf("add_frag_size %0d, no step", add_frag_size);
    packet_log.delete();

    held = new_frame(400, 0, 1'b1);
    quick = new_frame(64, 1, 1'b1);
    send_whole(0, held, 1'b0);
    wait_started(held, 400, seen);
    if (!seen) return;

    // Express frame a few words into the stored one, then the step
    express_cycle = cyc + 8;
    step_cycle = with_step ? express_cycle + offset : -1;
    queue_from(1, express_cycle);
    send_whole(1, quick, 1'b1);
    jump_cycle = step_cycle;
    wait_cycles(40);
    while (cyc <= step_cycle) @(negedge clk);

    // A preemptable frame stored behind the closed gates, and an express frame that must cut it
    later = new_frame(300, 0, 1'b1);
    cutter = new_frame(64, 1, 1'b1);
    send_whole(0, later, 1'b0);
    wait_started(later, 1200, seen);
    if (!seen) return;
    queue_from(1, cyc + 2);
    send_whole(1, cutter, 1'b1);
    wait_lanes_empty();
    wait_arrivals(1500);
    if (!arrived_at.exists(held) || !arrived_at.exists(quick)) return;

    // Gaps between the fragments of the cut frame
    fragments_of(held, fragments);
    if (started_at[quick] > fragments[0].stop) times.express_start = started_at[quick] - express_cycle;
    if (fragments.size() > 1) times.cut_end = fragments[0].stop - express_cycle;
    note($sformatf("%s: %0d fragments, express frame %0d started %0d cycles after its descriptor",
                   label, fragments.size(), quick, started_at[quick] - express_cycle));
    for (int k = 1; k < fragments.size(); k++) begin
      reference = fragments[k - 1].stop;
      if (with_step && step_cycle > reference) reference = step_cycle;
      foreach (packet_log[i]) begin
        if (packet_log[i].start <= fragments[k - 1].stop || packet_log[i].start >= fragments[k].start) continue;
        if (packet_log[i].uid != quick)
          fail($sformatf("%s: frame %0d started at cycle %0d between fragments of frame %0d", label, packet_log[i].uid, packet_log[i].start, held));
        else if ((!with_step || packet_log[i].start <= step_cycle + POPPED_START_CYCLES) && packet_log[i].stop > reference)
          reference = packet_log[i].stop;
      end
      if (fragments[k].start > reference + RESUME_CYCLES)
        fail($sformatf("%s: continuation of frame %0d started at cycle %0d, %0d cycles after cycle %0d (fragment end %0d, step %0d), allowed %0d",
                       label, held, fragments[k].start, fragments[k].start - reference, reference,
                       fragments[k - 1].stop, step_cycle, RESUME_CYCLES));
    end

    // Express first, and it still cuts a preemptable frame
    if (!arrived_at.exists(later) || !arrived_at.exists(cutter)) return;
    if (started_at[quick] > started_at[later])
      fail($sformatf("%s: express frame %0d started at cycle %0d, after preemptable frame %0d (cycle %0d)",
                     label, quick, started_at[quick], later, started_at[later]));
    fragments_of(later, later_fragments);
    if (later_fragments.size() < 2 || started_at[cutter] > later_fragments[later_fragments.size() - 1].start)
      fail($sformatf("%s: express frame %0d at cycle %0d did not cut preemptable frame %0d (%0d fragments)",
                     label, cutter, started_at[cutter], later, later_fragments.size()));
  endtask

  task automatic run_withdrawn_express();
    round_times_t times;
    int first_offset;
    int last_offset;
    watchdog_end = cyc + 200000;
    change_gates('{{8'h03, 24'd2000}}, 2000);

    for (int add_frag_size = 0; add_frag_size < 2; add_frag_size++) begin
      reg_write(PREEMPT, 32'h0001_0001 | (add_frag_size << 8));

      // Without a step the express frame cuts the stored one, which sets the sweep around the cut
      withdrawn_round(add_frag_size, 1'b0, 0, times);
      if (times.cut_end < 0 || times.express_start < 0) begin
        fail($sformatf("add_frag_size %0d: express frame did not cut the stored frame without a step", add_frag_size));
        continue;
      end
      first_offset = int'(times.cut_end) - 14;
      if (first_offset < -6) first_offset = -6;
      last_offset = int'(times.express_start) + 2;
      note($sformatf("add_frag_size %0d: cut ends %0d and express frame starts %0d cycles after its descriptor, step swept over %0d to %0d",
                     add_frag_size, times.cut_end, times.express_start, first_offset, last_offset));
      for (int offset = first_offset; offset <= last_offset; offset++)
        withdrawn_round(add_frag_size, 1'b1, offset, times);
    end
  endtask

  // Continuation raced by a ready express frame
  // A preemptable frame of class 0 is cut by an express frame of class 1, and a second express
  // frame, a gate entry of one or two cycles that closes class 1, or a jump of the time base meets
  // the continuation. Every frame must arrive whole, and an express frame that is ready before a
  // continuation starts must go first or cut that continuation at its first allowed word.
  localparam logic [11:0] MAX_SDU_1 = 12'h024;

  // A frame waiting for its gate on an idle line starts at most 105 ns after the gate opens, so it
  // is picked 2 cycles before that
  localparam int GATE_READY_CYCLES = 15;

  function automatic int first_cut_bytes();
    return 64 * (1 + monitor_frag_size);
  endfunction

  function automatic void log_fragments(string label, int uid);
    packet_record_t fragments[$];
    fragments_of(uid, fragments);
    foreach (fragments[k])
      note($sformatf("%s: frame %0d fragment %0d, cycles %0d to %0d, %0d data bytes%s", label, uid, k,
                     fragments[k].start, fragments[k].stop, fragments[k].length, fragments[k].final_fragment ? ", final" : ""));
  endfunction

  // An express frame picked by cycle ready must start ahead of a continuation popped after it, and
  // a continuation whose first allowed cut comes after it must end there
  function automatic void check_express_first(string label, int held, int quick, longint ready);
    packet_record_t fragments[$];
    longint cut_cycle;
    if (!started_at.exists(quick)) return;
    fragments_of(held, fragments);
    for (int k = 1; k < fragments.size(); k++) begin
      if (fragments[k].start > started_at[quick]) break;
      cut_cycle = fragments[k].start + 8 * (1 + monitor_frag_size) - 2;
      if (ready <= fragments[k].start - 2)
        fail($sformatf("%s: express frame %0d, ready by cycle %0d, started at cycle %0d behind a continuation of frame %0d that started at cycle %0d",
                       label, quick, ready, started_at[quick], held, fragments[k].start));
      else if (ready <= cut_cycle && (fragments[k].final_fragment || fragments[k].length != first_cut_bytes()))
        fail($sformatf("%s: express frame %0d, ready by cycle %0d, started at cycle %0d behind a continuation of frame %0d that started at cycle %0d and carried %0d data bytes%s, first allowed cut at %0d",
                       label, quick, ready, started_at[quick], held, fragments[k].start, fragments[k].length,
                       fragments[k].final_fragment ? " to its end" : "", first_cut_bytes()));
    end
  endfunction

  // Only express frames may start between the fragments of a preemptable frame
  function automatic void check_between(string label, int held);
    packet_record_t fragments[$];
    fragments_of(held, fragments);
    for (int k = 1; k < fragments.size(); k++)
      foreach (packet_log[i])
        if (packet_log[i].start > fragments[k - 1].stop && packet_log[i].start < fragments[k].start && !packet_log[i].express)
          fail($sformatf("%s: frame %0d started at cycle %0d between fragments of frame %0d", label, packet_log[i].uid, packet_log[i].start, held));
  endfunction

  // A second express frame arrives whole around the end of the first
  task automatic second_express_round(int first_length, int offset, int stored_latency);
    int held;
    int first;
    int second;
    longint first_end = -1;
    bit seen;
    string label;
    packet_record_t fragments[$];
    label = $sformatf("add_frag_size %0d, first express frame of %0d bytes, second %0d cycles after it", monitor_frag_size, first_length, offset);
    packet_log.delete();

    held = new_frame(600, 0, 1'b1);
    first = new_frame(first_length, 1, 1'b1);
    second = new_frame(64, 1, 1'b1);
    send_whole(0, held, 1'b0);
    wait_started(held, 400, seen);
    if (!seen) return;
    queue_from(1, cyc + 8);
    send_whole(1, first, 1'b1);
    queue_from(2, cyc + 8 + offset);
    send_whole(2, second, 1'b1, 1'b1);
    wait_lanes_empty();
    wait_arrivals(1000);
    if (!arrived_at.exists(held) || !arrived_at.exists(first) || !arrived_at.exists(second)) return;

    fragments_of(held, fragments);
    foreach (packet_log[i]) if (packet_log[i].uid == first) first_end = packet_log[i].stop;
    note($sformatf("%s: first express frame %0d to %0d, second last word %0d, Start %0d, continuation %0d",
                   label, started_at[first], first_end, last_cycle[second], started_at[second],
                   fragments.size() > 1 ? fragments[1].start : -1));
    check_between(label, held);
    check_express_first(label, held, second, last_cycle[second] + stored_latency - 2);
  endtask

  // Class 1 closes for one or two cycles around the cut
  // The list repeats every 1000 ns with class 1 closed from 500 ns for width_ns. lead is the number
  // of cycles from the express frame's descriptor to the closure.
  task automatic brief_gate_round(int width_ns, int lead, int held_latency);
    int held;
    int quick;
    longint closure;
    longint reopen;
    longint held_cycle;
    int phase;
    real ahead_ns;
    string label;
    label = $sformatf("add_frag_size %0d, class 1 closed for %0d ns, %0d cycles after the express descriptor",
                      monitor_frag_size, width_ns, lead);
    packet_log.delete();

    // Next closure far enough ahead for the stored frame
    phase = int'(time_ns[55:24] % 1000);
    ahead_ns = (1500 - phase) % 1000;
    while (ahead_ns < (held_latency + lead + 20) * 6.4) ahead_ns += 1000;
    closure = cyc + longint'($ceil(ahead_ns / 6.4));
    reopen = cyc + longint'($ceil((ahead_ns + width_ns) / 6.4));
    held_cycle = closure - lead - held_latency - 8;

    held = new_frame(600, 0, 1'b1);
    quick = new_frame(64, 1, 1'b1);
    queue_from(0, held_cycle);
    send_whole(0, held, 1'b0);
    queue_from(1, closure - lead);
    send_whole(1, quick, 1'b1);
    wait_lanes_empty();
    wait_arrivals(1500);
    if (!arrived_at.exists(held) || !arrived_at.exists(quick)) return;

    note($sformatf("%s: closure at cycle %0d, stored frame Start %0d, express Start %0d", label, closure,
                   started_at[held], started_at[quick]));
    log_fragments(label, held);
    check_between(label, held);
    check_express_first(label, held, quick, reopen + GATE_READY_CYCLES);
  endtask

  // Withdrawal after a forced cut, under bank writes
  // The express frame arrives offset cycles into the stored frame, a jump of the time base withdraws
  // it step cycles after its descriptor, and lanes 0 and 2 write two more frames into the buffer
  // meanwhile, so the continuation is read out against those writes.
  task automatic short_withdrawal_round(int offset, int step);
    int held;
    int quick;
    int writes[2];
    longint express_cycle;
    bit seen;
    string label;
    label = $sformatf("add_frag_size %0d, express frame %0d cycles into the stored frame, step %0d cycles after it",
                      monitor_frag_size, offset, step);
    packet_log.delete();

    held = new_frame(400, 0, 1'b1);
    quick = new_frame(64, 1, 1'b1);
    send_whole(0, held, 1'b0);
    wait_started(held, 400, seen);
    if (!seen) return;

    express_cycle = cyc + offset;
    foreach (writes[i]) writes[i] = new_frame(400, 0, 1'b1);
    queue_from(0, cyc + 1);
    send_whole(0, writes[0], 1'b0);
    queue_from(2, cyc + 2);
    send_whole(2, writes[1], 1'b0);
    queue_from(1, express_cycle);
    send_whole(1, quick, 1'b1);
    jump_cycle = express_cycle + step;
    wait_lanes_empty();
    wait_arrivals(1500);
    if (!arrived_at.exists(held)) return;
    log_fragments(label, held);
    check_between(label, held);
  endtask

  task automatic run_continuation_race();
    int held_latency;
    int stored_latency;
    int probe;
    watchdog_end = cyc + 60000;

    for (int add_frag_size = 0; add_frag_size < 2; add_frag_size++) begin
      reg_write(PREEMPT, 32'h0001_0001 | (add_frag_size << 8));
      change_gates('{{8'h03, 24'd2000}}, 2000);

      // A stored express frame on an idle line gives the latest pick after its last word. The
      // first express frame is kept short enough for the bypass.
      reg_write(MAX_SDU_1, 32'd100);
      probe = new_frame(64, 1, 1'b1);
      send_whole(2, probe, 1'b1, 1'b1);
      wait_lanes_empty();
      wait_arrivals(1000);
      stored_latency = arrived_at.exists(probe) ? int'(arrived_at[probe] - last_cycle[probe]) : 0;
      note($sformatf("stored express frame starts %0d cycles after its last word", stored_latency));
      for (int first_length = 73; first_length <= 89; first_length += 2) second_express_round(first_length, 1, stored_latency);
    end

    // The gate and withdrawal rounds at add_frag_size 0 only, to keep the top's copy short
    reg_write(PREEMPT, 32'h0001_0001);

    // Latency of a lone stored frame, which places the cut against the closure
    probe = new_frame(600, 0, 1'b1);
    send_whole(0, probe, 1'b0);
    wait_lanes_empty();
    wait_arrivals(1000);
    held_latency = arrived_at.exists(probe) ? int'(arrived_at[probe] - desc_cycle[probe]) : 90;
    note($sformatf("stored frame of 600 bytes starts %0d cycles after its descriptor", held_latency));

    // The cut-through express frame is judged by its MAX_SDU, which must fit the 500 ns windows
    reg_write(MAX_SDU_1, 32'd64);
    for (int width_ns = 6; width_ns <= 12; width_ns += 6) begin
      change_gates('{{8'h03, 24'd500}, {8'h01, 24'(width_ns)}, {8'h03, 24'(500 - width_ns)}}, 1000);
      for (int lead = -3; lead <= 21; lead += 4) brief_gate_round(width_ns, lead, held_latency);
    end

    reg_write(MAX_SDU_1, 32'd1518);
    change_gates('{{8'h03, 24'd2000}}, 2000);
    for (int offset = 3; offset <= 6; offset += 3)
      for (int step = -2; step <= 10; step += 3) short_withdrawal_round(offset, step);
  endtask

  // Stored frame of another class taken behind a short one
  // A stored express frame of class 1 and one of 60 bytes of class 0 arrive on two lanes a cycle
  // apart. The class-1 frame goes first, and the class-0 frame is not behind it in its queue, so
  // the channel takes it from the pick 4 cycles after the first pop and reads it from the next
  // cycle. It is then shown 12 cycles after the pop, which keeps the minimum gap behind a first
  // frame of 69 bytes or more. The sweep covers every end lane of the first frame.
  localparam int PICK_FIRST_SHORTEST = 69;
  localparam int PICK_FIRST_LONGEST = 76;

  task automatic pick_behind_round(int first_length);
    int first;
    int second;
    int gap;
    longint start;
    longint first_byte = -1;
    longint second_byte = -1;
    packet_log.delete();

    first = new_frame(first_length, 1, 1'b1);
    second = new_frame(60, 0, 1'b1);
    start = cyc + 4;
    queue_from(0, start);
    send_whole(0, first, 1'b1, 1'b1);
    queue_from(1, start + 1);
    send_whole(1, second, 1'b1, 1'b1);
    wait_lanes_empty();
    wait_arrivals(1000);
    if (!arrived_at.exists(first) || !arrived_at.exists(second)) return;

    foreach (packet_log[i]) begin
      if (packet_log[i].uid == first) first_byte = packet_log[i].start_byte;
      if (packet_log[i].uid == second) second_byte = packet_log[i].start_byte;
    end
    gap = int'(second_byte - first_byte) - first_length - 12;
    note($sformatf("class-1 frame %0d of %0d bytes, then class-0 frame %0d after a gap of %0d bytes",
                   first, first_length, second, gap));
    if (second_byte < first_byte)
      fail($sformatf("class-0 frame %0d started at cycle %0d, ahead of class-1 frame %0d (cycle %0d)",
                     second, arrived_at[second], first, arrived_at[first]));
    else if (gap < 9 || gap > 15)
      fail($sformatf("class-0 frame %0d followed class-1 frame %0d of %0d bytes after a gap of %0d bytes, allowed 9 to 15",
                     second, first, first_length, gap));
  endtask

  task automatic run_pick_behind();
    watchdog_end = cyc + 5000;
    for (int first_length = PICK_FIRST_SHORTEST; first_length <= PICK_FIRST_LONGEST; first_length++)
      pick_behind_round(first_length);
  endtask

  // Stored frame shown from an idle line, on either channel
  // With class 0 preemptable and preemption off, a lone stored frame of 600 bytes is sent in class 1
  // and then in class 0 from each lane. Both channels show a stored descriptor only once 6 words of
  // the frame are read, so the preemptable frame must not start sooner after its last word than the
  // express one.
  task automatic stored_start(int lane, int class_id, output longint latency);
    int held = new_frame(600, class_id, 1'b1);
    latency = -1;
    queue_from(lane, cyc + 10);
    send_whole(lane, held, 1'b0);
    wait_lanes_empty();
    wait_arrivals(1500);
    if (arrived_at.exists(held)) latency = arrived_at[held] - last_cycle[held];
  endtask

  task automatic run_stored_slack();
    longint express_latency;
    longint preempt_latency;
    watchdog_end = cyc + 8000;
    reg_write(PREEMPT, 32'h0000_0001);
    for (int lane = 0; lane < 3; lane++) begin
      stored_start(lane, 1, express_latency);
      stored_start(lane, 0, preempt_latency);
      note($sformatf("lane %0d: stored frame starts %0d cycles after its last word on the express channel, %0d on the preemptable one",
                     lane, express_latency, preempt_latency));
      if (express_latency < 0 || preempt_latency < 0) continue;
      if (preempt_latency < express_latency)
        fail($sformatf("lane %0d: stored preemptable frame started %0d cycles after its last word, sooner than the express one (%0d)",
                       lane, preempt_latency, express_latency));
    end
  endtask

  // Bank writes beside a transmit read
  // A preemptable frame resumes on its lane right behind an express frame of 9 words, so its next
  // word goes to the bank of the express frame's last word. When the transmitter reads that bank in
  // the cycle of the last word, the word waits in the bank's queue, and in the next cycle the bank
  // writes it while the resumed word and a word of each other lane arrive. In the second kind of
  // round a word of one other lane arrives beside the last word instead, so two words wait and two
  // arrive. Every frame is stored, and the bench follows each lane's bank to place the words.
  localparam int BANK_HELD_BYTES = 100;
  localparam int BANK_EXPRESS_BYTES = 64;
  localparam int BANK_SIDE_BYTES = 64;

  // A round's four frames take about this long on the line, so the backlog behind the long first
  // frame keeps the transmitter reading through every round
  localparam int BANK_ROUND_CYCLES = 52;

  int lane_next_bank [3];

  // A lane's words from cycle start on, every one of them written to the buffer
  task automatic claim_lane(int lane, longint start);
    if (lane_tail[lane] > start) fail($sformatf("lane %0d is still busy at cycle %0d", lane, start));
    queue_from(lane, start);
  endtask

  task automatic place_frame(int lane, longint start, int uid, int class_id);
    logic [71:0] words[$];
    frame_words(sent_data[uid], 1'b0, words);
    claim_lane(lane, start);
    queue_word(lane, descriptor(class_id, 1'b0, 1'b0), uid);
    foreach (words[i]) queue_word(lane, words[i], uid);
    lane_next_bank[lane] = (lane_next_bank[lane] + words.size() + 1) % 4;
  endtask

  // Cycles from a side frame's descriptor to its word in the given bank, 4 to 7, or 0 to 3 where
  // another descriptor already has that cycle
  function automatic int side_lead(int lane, int bank, longint target, longint taken[$]);
    int lead = (bank - lane_next_bank[lane] + 4) % 4 + 4;
    foreach (taken[i]) if (target - lead == taken[i]) lead -= 4;
    foreach (taken[i]) if (target - lead == taken[i]) fail($sformatf("two descriptors in cycle %0d", taken[i]));
    return lead;
  endfunction

  // One round: held_words words of the preemptable frame go ahead of the express frame, whose last
  // word is on the lane in cycle resume - 1
  task automatic bank_round(int lane, bit two_waiting, int held_words, longint resume);
    int held = new_frame(BANK_HELD_BYTES, 0, 1'b1);
    int quick = new_frame(BANK_EXPRESS_BYTES, 1, 1'b1);
    logic [71:0] held_words_all[$];
    logic [71:0] express_words[$];
    longint first = resume - 10 - held_words;
    longint taken[$] = '{first, resume - 9};
    int bank = (lane_next_bank[lane] + held_words + 1) % 4;

    // Preemptable frame, express frame, then the rest of the preemptable frame
    frame_words(sent_data[held], 1'b0, held_words_all);
    frame_words(sent_data[quick], 1'b1, express_words);
    claim_lane(lane, first);
    queue_word(lane, descriptor(0, 1'b0, 1'b0), held);
    for (int i = 0; i < held_words; i++) queue_word(lane, held_words_all[i], held);
    queue_word(lane, descriptor(1, 1'b1, 1'b1), quick);
    foreach (express_words[i]) queue_word(lane, express_words[i], quick);
    for (int i = held_words; i < held_words_all.size(); i++) queue_word(lane, held_words_all[i], held);
    lane_next_bank[lane] = (lane_next_bank[lane] + held_words_all.size() + 1) % 4;

    // A word of each other lane in that bank, beside the resumed word or beside the last express word
    for (int k = 0; k < 2; k++) begin
      int side_lane = (lane + 1 + k) % 3;
      int side = new_frame(BANK_SIDE_BYTES, k, 1'b1);
      longint target = (two_waiting && k == 0) ? resume - 1 : resume;
      longint side_start = target - side_lead(side_lane, bank, target, taken);
      taken.push_back(side_start);
      place_frame(side_lane, side_start, side, k);
    end
  endtask

  task automatic run_bank_write();
    int lead;
    int round;
    int rounds;
    longint start;
    watchdog_end = cyc + 9000;
    foreach (lane_next_bank[lane]) lane_next_bank[lane] = 0;

    // A long frame keeps the transmitter reading from the first round on
    lead = new_frame(1500, 0, 1'b1);
    start = cyc + 10;
    place_frame(0, start, lead, 0);
    start += 200;

    // Every lane in the resuming role, both kinds of round, every bank and two phases. One loop with a
    // bound held in a variable, since the simulator unrolls nested loops of constant bounds, and 48
    // copies of a round tripled the bench's generated C++.
    rounds = 48;
    for (round = 0; round < rounds; round++) begin
      bit two_waiting = round / 24;
      int held_words = 4 + (round / 6) % 4;
      int lane = (round / 2) % 3;
      int shift = round % 2;
      longint resume = start + BANK_ROUND_CYCLES * round + shift + 18;
      bank_round(lane, two_waiting, held_words, resume);
    end
    wait_lanes_empty();
    wait_arrivals(3000);
    note($sformatf("%0d rounds sent", round));
  endtask

  task automatic run_case(string name);
    test_name = name;
    note($sformatf("partition case %s, clk period %0.3f ns", name, period_ns));
    watchdog_end = cyc + 1000;
    start_up();
    case (name)
      "lane_hold": run_lane_hold();
      "page_full": run_page_full();
      "gate_queue": run_gate_queue();
      "withdrawn_express": run_withdrawn_express();
      "continuation_race": run_continuation_race();
      "pick_behind": run_pick_behind();
      "stored_slack": run_stored_slack();
      "bank_write": run_bank_write();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    string requested = "";
    void'($value$plusargs("test=%s", requested));
    foreach (case_names[i]) if (requested == case_names[i]) standalone = 1'b1;
    // The sign-off takes the partition's activity in the workload run from every instance of it, so
    // this copy's clock runs there too, with the copy held in reset
    if (requested == "workload") begin
      rst_n = 1'b0;
      clock_on = 1'b1;
    end
    if (!standalone) wait (embedded_start);
    clock_on = 1'b1;
    if (standalone) begin
      run_case(requested);
    end else begin
      foreach (case_names[i]) run_case(case_names[i]);
    end
    finish_bench();
  end

endmodule
