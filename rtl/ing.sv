// Receive side of a port, from the PCS word to the crossbar bus and the ingress queue.
// Words leave the FIFO in order. A descriptor at its head takes the lookup decision that came
// early, or waits on xbi_* for it, and we then keep the decision per kind to steer every later
// word of the frame to the bus, into the ingress queue or away. Queue read-out words fill the bus
// cycles without a live word, except the read-out's descriptor, which takes the bus in the cycle
// after the grant.
// Frames are cut at 1536 bytes here, and frame ends are checked for length and reported on
// sid_end_*, each END_DELAY cycles after its Terminate reached pcs_rxd or, when its decision came
// late, in the cycle after its status is known.
module ing
  import tsn_pkg::*;
#(
  parameter int TRAFFIC_CLASSES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [63:0]  pcs_rxd,
  input  logic [7:0]   pcs_rxc,

  output logic [63:0]  xbi_data,
  output logic [7:0]   xbi_ctrl,
  output logic         xbi_qreq,
  output logic [3:0]   xbi_qreq_dest,
  output logic [2:0]   xbi_qreq_class,
  output logic         xbi_qreq_express,
  input  logic         xbi_qgrant,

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

  input  logic [23:0]  cfg_pcp_map,
  input  logic [2:0]   cfg_default_pcp,
  input  logic [11:0]  cfg_default_vid,
  input  logic [15:0]  cfg_reasm_timeout,

  output logic [6:0]   rx_event,
  output logic         rx_ts_valid,
  output logic [79:0]  rx_ts
);

  localparam int ENTRY_EXPRESS = 64;
  localparam int ENTRY_FIRST = 65;
  localparam int ENTRY_LAST = 66;
  localparam int ENTRY_BYTES = 67;
  localparam int ENTRY_ERROR = 70;
  localparam logic signed [7:0] LENGTH_MIN = 8'sd60;
  localparam logic [10:0] LENGTH_BEFORE_CUT = 11'd1528;

  // Worst-case depths of the FIFO and of what travels beside it
  localparam int FIFO_DEPTH = 16;
  localparam int EARLY_DECISIONS = 4;
  localparam int EARLY_BITS = $clog2(EARLY_DECISIONS);
  localparam int PENDING_MAX = 7;
  localparam int PENDING_BITS = $clog2(PENDING_MAX + 1);
  localparam int RUNT_SLOTS = 8;
  localparam int RUNT_BITS = $clog2(RUNT_SLOTS);

  // The meter applies debits in the order in which sid_end arrives, so every port reports an end at
  // the same distance from its Terminate. 12 cycles cover the alignment of the last word and a lookup
  // that waited its three cycles.
  localparam int END_DELAY = 12;

  // Receive
  logic        start_seen;
  logic        packet_new;
  logic [1:0]  packet_type;
  logic [1:0]  packet_frame;
  logic [1:0]  packet_fragment;
  logic [15:0] tag_type;
  logic [2:0]  tag_priority;
  logic [11:0] tag_vid;
  logic        align_valid;
  logic        align_first;
  logic [47:0] align_data;
  logic [1:0]  align_type_high;
  logic        data_valid;
  logic        data_first;
  logic        data_last;
  logic [2:0]  data_bytes;
  logic [63:0] data_word;
  logic        data_bad;
  logic [31:0] data_fcs;

  ing_rx u_rx (
    .clk(clk),
    .rst_n(rst_n),
    .pcs_rxd(pcs_rxd),
    .pcs_rxc(pcs_rxc),
    .start_seen(start_seen),
    .packet_new(packet_new),
    .packet_type(packet_type),
    .packet_frame(packet_frame),
    .packet_fragment(packet_fragment),
    .tag_type(tag_type),
    .tag_priority(tag_priority),
    .tag_vid(tag_vid),
    .align_valid(align_valid),
    .align_first(align_first),
    .align_data(align_data),
    .align_type_high(align_type_high),
    .data_valid(data_valid),
    .data_first(data_first),
    .data_last(data_last),
    .data_bytes(data_bytes),
    .data_word(data_word),
    .data_bad(data_bad),
    .data_fcs(data_fcs)
  );

  // Reassembly and checks
  logic        stream_valid;
  logic        stream_express;
  logic        stream_last;
  logic [2:0]  stream_bytes;
  logic        stream_error;
  logic [63:0] stream_data;
  logic        fcs_error;
  logic        fragment_error;
  logic        reassembly_timeout;

  ing_reasm u_reasm (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_reasm_timeout(cfg_reasm_timeout),
    .packet_type(packet_type),
    .packet_frame(packet_frame),
    .packet_fragment(packet_fragment),
    .align_valid(align_valid),
    .align_first(align_first),
    .data_valid(data_valid),
    .data_first(data_first),
    .data_last(data_last),
    .data_bytes(data_bytes),
    .data_word(data_word),
    .data_bad(data_bad),
    .data_fcs(data_fcs),
    .out_valid(stream_valid),
    .out_express(stream_express),
    .out_last(stream_last),
    .out_bytes(stream_bytes),
    .out_error(stream_error),
    .out_data(stream_data),
    .fcs_error(fcs_error),
    .fragment_error(fragment_error),
    .timeout(reassembly_timeout)
  );

  // Lookup request and descriptor
  logic [7:0]  queued_classes;
  logic [7:0]  open_classes;
  logic        lookup_soon;
  logic        lookup_soon_express;
  logic        descriptor_valid;
  logic        descriptor_express;
  logic [63:0] descriptor_data;

  ing_parse u_parse (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_pcp_map(cfg_pcp_map),
    .cfg_default_pcp(cfg_default_pcp),
    .cfg_default_vid(cfg_default_vid),
    .ptp_time(ptp_time),
    .ptp_cycles(ptp_cycles),
    .start_seen(start_seen),
    .packet_new(packet_new),
    .packet_type(packet_type),
    .tag_type(tag_type),
    .tag_priority(tag_priority),
    .tag_vid(tag_vid),
    .align_valid(align_valid),
    .align_first(align_first),
    .align_data(align_data),
    .align_type_high(align_type_high),
    .queued_classes(queued_classes),
    .open_classes(open_classes),
    .lookup_soon(lookup_soon),
    .lookup_soon_express(lookup_soon_express),
    .sid_req_valid(sid_req_valid),
    .sid_req_key(sid_req_key),
    .sid_req_group(sid_req_group),
    .sid_req_hash(sid_req_hash),
    .sid_req_class(sid_req_class),
    .sid_req_express(sid_req_express),
    .sid_req_queued(sid_req_queued),
    .sid_req_open(sid_req_open),
    .descriptor_valid(descriptor_valid),
    .descriptor_express(descriptor_express),
    .descriptor_data(descriptor_data),
    .rx_ts_valid(rx_ts_valid),
    .rx_ts(rx_ts)
  );

  // FIFO
  logic        head_valid;
  logic [70:0] head;
  logic        pop;

  ing_fifo #(
    .DEPTH(FIFO_DEPTH)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .write_first(stream_valid),
    .first_entry({stream_error, stream_bytes, stream_last, 1'b0, stream_express, stream_data}),
    .write_second(descriptor_valid),
    .second_entry({4'd0, 1'b0, 1'b1, descriptor_express, descriptor_data}),
    .head_valid(head_valid),
    .head_entry(head),
    .pop(pop)
  );

  // Decisions, one per kind (index 1 express, 0 preemptable)
  logic        decided [2];
  logic [1:0][1:0]  action;
  logic [7:0]  stream [2];
  logic        metered [2];
  logic [1:0][10:0] length;
  logic [1:0][12:0] room;
  logic [1:0][7:0]  shortfall;
  logic [1:0][PENDING_BITS-1:0] pending;

  // Decisions that arrived before their descriptors reached the head, in order
  logic [1:0]  early_action [EARLY_DECISIONS];
  logic [3:0]  early_dest [EARLY_DECISIONS];
  logic [7:0]  early_stream [EARLY_DECISIONS];
  logic        early_metered [EARLY_DECISIONS];
  logic [10:0] early_max_sdu [EARLY_DECISIONS];
  logic [EARLY_BITS-1:0] early_read;
  logic [EARLY_BITS-1:0] early_write;
  logic [EARLY_BITS:0]   early_count;
  logic        early_valid;
  logic        early_push;
  logic        early_pop;

  logic        response_valid;
  logic [1:0]  response_action;
  logic [3:0]  response_dest;
  logic [7:0]  response_stream;
  logic        response_metered;
  logic [10:0] response_max_sdu;

  assign early_valid = early_count != '0;
  assign response_valid = early_valid || sid_rsp_valid;
  assign response_action = early_valid ? early_action[early_read] : sid_rsp_action;
  assign response_dest = early_valid ? early_dest[early_read] : sid_rsp_dest;
  assign response_stream = early_valid ? early_stream[early_read] : sid_rsp_stream;
  assign response_metered = early_valid ? early_metered[early_read] : sid_rsp_metered;
  assign response_max_sdu = early_valid ? early_max_sdu[early_read] : sid_rsp_max_sdu;

  // Queue
  logic        queue_write;
  logic        resolve_queue;
  logic        queue_write_first;
  logic [63:0] queue_write_data;
  logic        queue_reject;
  logic        readout_valid;
  logic        readout_express;
  logic        readout_first;
  logic        readout_last;
  logic [2:0]  readout_bytes;
  logic        readout_error;
  logic [63:0] readout_data;
  logic        readout_take;
  logic        readout_active;
  logic        queue_frame;
  logic        queue_drop;

  // Descriptor waiting for its decision, taken off the FIFO head
  logic        waiting;
  logic        waiting_kind;
  logic [63:0] waiting_data;
  logic        load_waiting;
  logic        take_early;
  logic        resolve_known;
  logic        resolve_waiting;
  logic        resolve;
  logic        resolve_kind;
  logic [63:0] resolve_data;
  logic        shown;
  logic        hide_head;
  logic        hide_waiting;
  logic        readout_start;

  // The read-out's descriptor takes the bus two cycles after xbi_qgrant, as the port promises, so
  // nothing else of the FIFO goes to the bus in that cycle. The allocator grants no lookup of this
  // input around it and no preemptable read-out beside a live express frame, so only a preemptable
  // word, an early forward decision of the other kind or a waiting descriptor is held back. Words
  // and descriptors for the queue or for dropping leave the FIFO as usual.
  assign readout_start = readout_valid && readout_first;

  // A descriptor whose decision came early takes it as it leaves the FIFO, so an early decision
  // costs the FIFO no cycle. Only a descriptor without a decision waits beside the FIFO.
  assign take_early = !waiting && head_valid && head[ENTRY_FIRST] && early_valid
                      && !(readout_start && early_action[early_read] == ACTION_FORWARD)
                      && (early_action[early_read] != ACTION_QUEUE || resolve_known);
  assign load_waiting = !waiting && head_valid && head[ENTRY_FIRST] && !early_valid && !readout_start;
  assign resolve_waiting = waiting && response_valid && !readout_start
                           && (response_action != ACTION_QUEUE || resolve_known);
  assign resolve = resolve_waiting || take_early;
  assign resolve_kind = waiting ? waiting_kind : head[ENTRY_EXPRESS];
  assign resolve_data = waiting ? waiting_data : head[63:0];
  assign hide_head = readout_active && readout_express == head[ENTRY_EXPRESS];
  assign hide_waiting = readout_active && readout_express == waiting_kind;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      waiting_kind <= 1'b0;
    end else begin
      if (resolve) begin
        waiting <= 1'b0;
      end
      if (load_waiting) begin
        waiting <= 1'b1;
        waiting_kind <= head[ENTRY_EXPRESS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_waiting) begin
      waiting_data <= head[63:0];
    end
  end

  // Runts
  // Each descriptor in the FIFO has a slot, in FIFO order, which its frame's words mark once the frame
  // is known to be shorter than 60 bytes or not. A decision of queue waits until then and is taken as
  // drop for a runt, because the runt is errored anyway and a flood of runts must not fill the queue
  // ahead of good frames. Seven words of 8 bytes decide it, so a 57 to 59 byte runt still enters the
  // queue, and it arrives too seldom to fill it. A later descriptor also decides it, so a preemptable
  // frame interrupted by express frames never holds the FIFO.
  logic [RUNT_BITS-1:0] slot_write;
  logic [RUNT_BITS-1:0] slot_read;
  logic [RUNT_BITS:0]   slots_used;
  logic [RUNT_BITS-1:0] open_slot [2];
  logic                 open_live [2];
  logic signed [7:0]    arrival_shortfall [2];
  logic                 slot_known [RUNT_SLOTS];
  logic                 slot_runt [RUNT_SLOTS];
  logic                 slot_released [RUNT_SLOTS];
  logic                 arrival_known;
  logic                 arrival_runt;
  logic                 arrival_here;
  logic                 resolve_runt;

  assign arrival_known = stream_last || arrival_shortfall[stream_express] <= 8'sd12;
  assign arrival_runt = stream_last && $signed(8'(stream_bytes) + 8'sd1) < arrival_shortfall[stream_express];
  assign arrival_here = stream_valid && open_slot[stream_express] == slot_read && stream_express == resolve_kind;
  assign resolve_known = slot_known[slot_read] || slots_used > (RUNT_BITS + 1)'(1) || descriptor_valid
                         || (arrival_here && arrival_known);
  assign resolve_runt = slot_runt[slot_read] || (arrival_here && arrival_runt);

  always_comb begin
    for (int kind = 0; kind < 2; kind++) begin
      open_live[kind] = RUNT_BITS'(open_slot[kind] - slot_read) < slots_used;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_write <= '0;
      slot_read <= '0;
      slots_used <= '0;
      for (int kind = 0; kind < 2; kind++) begin
        open_slot[kind] <= '0;
        arrival_shortfall[kind] <= 8'sd0;
      end
      for (int slot = 0; slot < RUNT_SLOTS; slot++) begin
        slot_known[slot] <= 1'b0;
        slot_runt[slot] <= 1'b0;
      end
    end else begin
      assert (!(descriptor_valid && !resolve && slots_used == (RUNT_BITS + 1)'(RUNT_SLOTS)));
      slot_write <= slot_write + RUNT_BITS'(descriptor_valid);
      slot_read <= slot_read + RUNT_BITS'(resolve);
      slots_used <= slots_used + (RUNT_BITS + 1)'(descriptor_valid) - (RUNT_BITS + 1)'(resolve);
      if (stream_valid) begin
        if (open_live[stream_express] && arrival_known) begin
          slot_known[open_slot[stream_express]] <= 1'b1;
          slot_runt[open_slot[stream_express]] <= arrival_runt;
        end
        if (arrival_shortfall[stream_express] > 8'sd0) begin
          arrival_shortfall[stream_express] <= arrival_shortfall[stream_express] - 8'sd8;
        end
      end
      if (descriptor_valid) begin
        slot_known[slot_write] <= 1'b0;
        slot_runt[slot_write] <= 1'b0;
        open_slot[descriptor_express] <= slot_write;
        arrival_shortfall[descriptor_express] <= LENGTH_MIN;
      end
    end
  end

  // Data word leaving the FIFO
  logic        word_bus;
  logic        word_valid;
  logic [70:0] word;
  logic        word_kind;
  logic        word_decided;
  logic [1:0]  word_action;
  logic [10:0] word_bytes;
  logic [10:0] length_sum;
  logic [10:0] length_after;
  logic        limit_reached [2];
  logic        word_at_limit;
  logic        word_cut;
  logic        word_final;
  logic [10:0] response_limit;
  logic signed [12:0] word_room;
  logic signed [7:0]  word_shortfall;
  logic signed [12:0] last_bytes;
  logic        word_oversize;
  logic        word_runt;
  logic        word_error;
  logic        word_end;
  logic        word_forward;
  logic        word_queue;
  logic        pair;

  // Words behind a waiting descriptor wait, except the first data word when the descriptor
  // leaves for the bus in this cycle
  assign pair = waiting && response_valid && !readout_start && response_action == ACTION_FORWARD && shown;
  assign word_bus = decided[head[ENTRY_EXPRESS]] && action[head[ENTRY_EXPRESS]] == ACTION_FORWARD;
  assign word_valid = head_valid && !head[ENTRY_FIRST] && (!waiting || pair) && !(readout_start && word_bus);
  assign word = head;
  assign word_kind = word[ENTRY_EXPRESS];
  assign word_decided = pair || decided[word_kind];
  assign word_action = pair ? ACTION_FORWARD : action[word_kind];
  // The first word of a paired frame counts only its own bytes. The sum is formed before the choice,
  // so the late response reaches the length through one multiplexer.
  assign word_bytes = word[ENTRY_LAST] ? 11'(word[ENTRY_BYTES +: 3]) + 11'd1 : 11'd8;
  assign length_sum = length[word_kind] + word_bytes;
  assign length_after = pair ? word_bytes : length_sum;

  // Cut at 1536 bytes. The word that holds byte 1536 becomes the LAST word with ERROR, and the
  // rest of the frame finds no decision for its kind, so it is popped and discarded.
  assign limit_reached[0] = length[0] == LENGTH_BEFORE_CUT;
  assign limit_reached[1] = length[1] == LENGTH_BEFORE_CUT;
  assign word_at_limit = !pair && limit_reached[word_kind];
  assign word_cut = word_at_limit && !word[ENTRY_LAST];
  assign word_final = word[ENTRY_LAST] || word_cut;

  // The bytes left below the maximum SDU are counted down per word, so the check at the
  // last word compares only its own byte count and stays off the FIFO read path.
  assign response_limit = response_max_sdu != 11'd0 ? response_max_sdu : 11'd2047;
  assign word_room = pair ? $signed({2'b00, response_limit}) : room[word_kind];
  assign word_shortfall = pair ? LENGTH_MIN : shortfall[word_kind];
  assign last_bytes = $signed(13'(word[ENTRY_BYTES +: 3]) + 13'd1);
  assign word_oversize = word_cut || last_bytes > word_room;
  assign word_runt = last_bytes < 13'(word_shortfall);
  assign word_error = word[ENTRY_ERROR] || (word_final && (word_oversize || word_runt));
  assign word_end = word_valid && word_decided && word_final;
  assign word_forward = word_valid && word_decided && word_action == ACTION_FORWARD;
  assign word_queue = word_valid && word_decided && word_action == ACTION_QUEUE;

  assign pop = load_waiting || take_early || word_valid;

  // Queue writes
  assign resolve_queue = resolve && response_action == ACTION_QUEUE && !resolve_runt;
  assign queue_write = resolve_queue || word_queue;
  assign queue_write_first = resolve;
  assign queue_write_data = resolve ? resolve_data : word[63:0];

  ing_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .write_valid(queue_write),
    .write_first(queue_write_first),
    .write_last(word_final),
    .write_bytes(word[ENTRY_BYTES +: 3]),
    .write_error(word_error),
    .write_express(resolve ? resolve_kind : word_kind),
    .write_dest(response_dest),
    .write_data(queue_write_data),
    .write_reject(queue_reject),
    .readout_valid(readout_valid),
    .readout_express(readout_express),
    .readout_first(readout_first),
    .readout_last(readout_last),
    .readout_bytes(readout_bytes),
    .readout_error(readout_error),
    .readout_data(readout_data),
    .readout_take(readout_take),
    .readout_active(readout_active),
    .suppress_express(pending[1] != '0),
    .suppress_preempt(pending[0] != '0),
    .xbi_qreq(xbi_qreq),
    .xbi_qreq_dest(xbi_qreq_dest),
    .xbi_qreq_class(xbi_qreq_class),
    .xbi_qreq_express(xbi_qreq_express),
    .xbi_qgrant(xbi_qgrant),
    .queued_classes(queued_classes),
    .queue_frame(queue_frame),
    .queue_drop(queue_drop)
  );

  // Bus word
  logic        live;
  logic        show_descriptor;
  logic        send_descriptor;
  logic [63:0] bus_data;
  logic [7:0]  bus_ctrl;

  // A descriptor is shown while it waits, so that a grant can take it in the next cycle. A lookup sent
  // with sid_req_queued is always answered queue, so its descriptor is never shown, which lets a
  // read-out of its kind be granted meanwhile.
  assign show_descriptor = ((waiting && !resolve && !hide_waiting) || (load_waiting && !hide_head)) && !readout_start
                           && !slot_released[slot_read];
  assign send_descriptor = resolve && response_action == ACTION_FORWARD && !shown;
  assign live = show_descriptor || send_descriptor || word_forward;
  assign readout_take = !live;

  always_comb begin
    bus_data = readout_data;
    bus_ctrl = '0;
    bus_ctrl[CTRL_VALID] = readout_valid;
    bus_ctrl[CTRL_EXPRESS] = readout_express;
    bus_ctrl[CTRL_FIRST] = readout_first;
    bus_ctrl[CTRL_LAST] = readout_last;
    bus_ctrl[CTRL_BYTES +: 3] = readout_last ? readout_bytes : 3'd0;
    bus_ctrl[CTRL_ERROR] = readout_error;
    if (show_descriptor || send_descriptor) begin
      bus_data = waiting ? waiting_data : head[63:0];
      bus_ctrl = '0;
      bus_ctrl[CTRL_VALID] = 1'b1;
      bus_ctrl[CTRL_EXPRESS] = waiting ? waiting_kind : head[ENTRY_EXPRESS];
      bus_ctrl[CTRL_FIRST] = 1'b1;
    end else if (word_forward) begin
      bus_data = word[63:0];
      bus_ctrl = '0;
      bus_ctrl[CTRL_VALID] = 1'b1;
      bus_ctrl[CTRL_EXPRESS] = word_kind;
      bus_ctrl[CTRL_LAST] = word_final;
      bus_ctrl[CTRL_BYTES +: 3] = word_final ? word[ENTRY_BYTES +: 3] : 3'd0;
      bus_ctrl[CTRL_ERROR] = word_final && word_error;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xbi_ctrl <= 8'd0;
      shown <= 1'b0;
    end else begin
      xbi_ctrl <= bus_ctrl;
      shown <= show_descriptor;
    end
  end

  always_ff @(posedge clk) begin
    xbi_data <= bus_data;
  end

  // Lookups in flight per kind, which hold back the queue's request of their kind so that a read-out
  // does not turn a frame that could be forwarded into a retry. A retried decision can still be open
  // when the next frame of its kind sends its request, so we count them. A lookup requested with
  // sid_req_queued is answered queue whatever happens, so it stops counting when its descriptor is
  // written. Otherwise a flood of short frames behind a queued frame would keep the queue from ever
  // sending it.
  logic release_early;
  logic release_late;

  assign release_early = descriptor_valid && sid_req_queued;
  assign release_late = resolve && !slot_released[slot_read];

  always_ff @(posedge clk) begin
    if (descriptor_valid) begin
      slot_released[slot_write] <= sid_req_queued;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int kind = 0; kind < 2; kind++) begin
        pending[kind] <= '0;
      end
    end else begin
      for (int kind = 0; kind < 2; kind++) begin
        assert (!(lookup_soon && lookup_soon_express == kind[0] && pending[kind] == PENDING_BITS'(PENDING_MAX)));
        pending[kind] <= pending[kind] + PENDING_BITS'(lookup_soon && lookup_soon_express == kind[0])
                         - PENDING_BITS'(release_early && descriptor_express == kind[0])
                         - PENDING_BITS'(release_late && resolve_kind == kind[0]);
      end
    end
  end

  // Open lookups per class, from the request to the cycle after its decision. A decision of queue
  // enters the queue in the cycle it is taken, so an earlier frame of the class always shows in one
  // of the two flags of the next request. The count drops a cycle late to keep it off the response
  // path, which only makes the flag cover a little longer.
  logic [TRAFFIC_CLASSES-1:0][2:0] open_count;
  logic       closed;
  logic [2:0] closed_class;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed <= 1'b0;
    end else begin
      closed <= resolve;
    end
  end

  always_ff @(posedge clk) begin
    closed_class <= resolve_data[DESC_CLASS_LSB +: 3];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int class_index = 0; class_index < TRAFFIC_CLASSES; class_index++) begin
        open_count[class_index] <= 3'd0;
      end
    end else begin
      for (int class_index = 0; class_index < TRAFFIC_CLASSES; class_index++) begin
        logic opens;
        logic closes;
        opens = sid_req_valid && sid_req_class == 3'(class_index);
        closes = closed && closed_class == 3'(class_index);
        assert (!(closes && !opens && open_count[class_index] == 3'd0));
        open_count[class_index] <= open_count[class_index] + 3'(opens) - 3'(closes);
      end
    end
  end

  // Classes that are not built never see a lookup
  always_comb begin
    open_classes = 8'd0;
    for (int class_index = 0; class_index < TRAFFIC_CLASSES; class_index++) begin
      open_classes[class_index] = open_count[class_index] != 3'd0;
    end
  end

  // Decision registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int kind = 0; kind < 2; kind++) begin
        decided[kind] <= 1'b0;
        action[kind] <= ACTION_DROP;
        length[kind] <= 11'd0;
        room[kind] <= 13'sd0;
        shortfall[kind] <= 8'sd0;
      end
    end else begin
      assert (!(readout_start && head_valid && !head[ENTRY_FIRST] && head[ENTRY_EXPRESS] && decided[1]
                && action[1] == ACTION_FORWARD));
      assert (!(readout_start && sid_rsp_valid && sid_rsp_action == ACTION_FORWARD));
      assert (!(take_early && response_action == ACTION_FORWARD && hide_head));
      if (resolve) begin
        decided[resolve_kind] <= 1'b1;
        action[resolve_kind] <= response_action == ACTION_QUEUE && (resolve_runt || queue_reject) ? ACTION_DROP
                                                                                                  : response_action;
        length[resolve_kind] <= 11'd0;
        room[resolve_kind] <= $signed({2'b00, response_limit});
        shortfall[resolve_kind] <= LENGTH_MIN;
      end
      if (word_valid && word_decided) begin
        length[word_kind] <= length_after;
        room[word_kind] <= word_room < 13'sd0 ? word_room : word_room - 13'sd8;
        shortfall[word_kind] <= word_shortfall > 8'sd0 ? word_shortfall - 8'sd8 : word_shortfall;
        if (word_queue && queue_reject) begin
          action[word_kind] <= ACTION_DROP;
        end
        if (word_final) begin
          decided[word_kind] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (resolve) begin
      stream[resolve_kind] <= response_stream;
      metered[resolve_kind] <= response_metered;
    end
  end

  // Early decisions. A response is kept unless a waiting descriptor takes it in the cycle it arrives.
  assign early_pop = resolve && early_valid;
  assign early_push = sid_rsp_valid && !(resolve_waiting && !early_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_read <= '0;
      early_write <= '0;
      early_count <= '0;
    end else begin
      assert (!(early_push && !early_pop && early_count == (EARLY_BITS + 1)'(EARLY_DECISIONS)));
      early_read <= early_read + EARLY_BITS'(early_pop);
      early_write <= early_write + EARLY_BITS'(early_push);
      early_count <= early_count + (EARLY_BITS + 1)'(early_push) - (EARLY_BITS + 1)'(early_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (early_push) begin
      early_action[early_write] <= sid_rsp_action;
      early_dest[early_write] <= sid_rsp_dest;
      early_stream[early_write] <= sid_rsp_stream;
      early_metered[early_write] <= sid_rsp_metered;
      early_max_sdu[early_write] <= sid_rsp_max_sdu;
    end
  end

  // Frame end
  logic word_kept;
  logic frame_good;
  logic frame_oversize;

  assign word_kept = word_action != ACTION_DROP && !(word_queue && queue_reject);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_good <= 1'b0;
      frame_oversize <= 1'b0;
    end else begin
      frame_good <= word_end && !word_error;
      frame_oversize <= word_end && word_oversize;
    end
  end

  // Terminate stamps
  // The last word of a frame enters the FIFO 5 or 6 cycles after its Terminate, depending on its
  // lanes, and we look back at the line to tell which. A frame ends in the first word with a control
  // character after a word of data only, and we take that from a register of pcs_rxc alone, to keep
  // logic off the PCS pins. Each last word leaves a stamp of Terminate plus 5 in a ring that follows
  // the FIFO's last words, so the ring stays in step without a count.
  logic [7:0] line_control;
  logic       line_data;
  logic [3:0] terminate_history;
  logic [5:0] end_clock;
  logic [5:0] stamp [8];
  logic [2:0] stamp_write;
  logic [2:0] stamp_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_control <= 8'hFF;
      line_data <= 1'b0;
      terminate_history <= '0;
      end_clock <= '0;
      stamp_write <= '0;
      stamp_read <= '0;
    end else begin
      line_control <= pcs_rxc;
      line_data <= line_control == 8'd0;
      terminate_history <= {terminate_history[2:0], line_data && line_control != 8'd0};
      end_clock <= end_clock + 6'd1;
      if (stream_valid && stream_last) stamp_write <= stamp_write + 3'd1;
      if (word_valid && word[ENTRY_LAST]) stamp_read <= stamp_read + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_valid && stream_last) stamp[stamp_write] <= end_clock - 6'(!terminate_history[3]);
  end

  // End release
  // An end waits in a two-place buffer until END_DELAY cycles after its Terminate, and one that is
  // already that late goes out at once. A frame cut at 1536 bytes has no Terminate yet, so its end
  // is due at once. A second held end sends the first out at once, which keeps the order. Every end
  // is written into the buffer, so the late response reaches only the places' enables and one output
  // multiplexer.
  localparam logic [5:0] END_WAIT = 6'(END_DELAY - 6);

  logic [7:0]  end_stream;
  logic        end_metered;
  logic        end_debit;
  logic [5:0]  end_stamp;
  logic        end_direct;
  logic        end_held;
  logic [1:0]  release_count;
  logic        release_write;
  logic        release_read;
  logic [7:0]  release_stream [2];
  logic [10:0] release_length [2];
  logic        release_debit [2];
  logic        release_express [2];
  logic        release_metered [2];
  logic [5:0]  release_stamp [2];
  logic        release_pop;

  assign end_stream = pair ? response_stream : stream[word_kind];
  assign end_metered = pair ? response_metered : metered[word_kind];
  assign end_debit = end_metered && word_kept && !word_error;
  assign end_stamp = word[ENTRY_LAST] ? stamp[stamp_read] : end_clock - END_WAIT;
  assign end_direct = word_end && release_count == 2'd0 && end_clock - end_stamp >= END_WAIT;
  assign end_held = word_end && !end_direct;
  assign release_pop = release_count == 2'd2
                    || (release_count != 2'd0 && end_clock - release_stamp[release_read] >= END_WAIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_count <= 2'd0;
      release_write <= 1'b0;
      release_read <= 1'b0;
      sid_end_valid <= 1'b0;
      sid_end_debit <= 1'b0;
    end else begin
      release_count <= release_count - 2'(release_pop) + 2'(end_held);
      release_write <= release_write ^ end_held;
      release_read <= release_read ^ release_pop;
      sid_end_valid <= release_pop || end_direct;
      sid_end_debit <= release_pop ? release_debit[release_read] : end_direct && end_debit;
    end
  end

  always_ff @(posedge clk) begin
    if (release_pop) begin
      sid_end_stream <= release_stream[release_read];
      sid_end_length <= release_length[release_read];
      sid_end_express <= release_express[release_read];
      sid_end_metered <= release_metered[release_read];
    end else if (end_direct) begin
      sid_end_stream <= end_stream;
      sid_end_length <= length_after;
      sid_end_express <= word_kind;
      sid_end_metered <= end_metered;
    end
    if (word_end) begin
      release_stream[release_write] <= end_stream;
      release_length[release_write] <= length_after;
      release_debit[release_write] <= end_debit;
      release_express[release_write] <= word_kind;
      release_metered[release_write] <= end_metered;
      release_stamp[release_write] <= end_stamp;
    end
  end

  assign rx_event = {queue_drop, queue_frame, frame_oversize, reassembly_timeout, fragment_error, fcs_error,
                     frame_good};

endmodule
