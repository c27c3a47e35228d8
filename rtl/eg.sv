// Egress buffer and queues of a port. Words from the three crossbar lanes are
// written into four word-interleaved banks, frames are linked into class queues
// and read out through an express and a preemptable prefetch channel. A
// cut-through descriptor that finds the express channel free is offered straight
// from the input register, and when it is popped we send the frame from there.
// One that the transmitter cannot start yet passes through a short skid instead.
module eg #(
  parameter int TRAFFIC_CLASSES = 8,
  localparam int CLASS_BITS = $clog2(TRAFFIC_CLASSES)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic [191:0]  xbo_data,
  input  logic [23:0]   xbo_ctrl,
  output logic [7:0]    xbo_credit,
  output logic [7:0]    xbo_credit_near,
  input  logic [7:0]    cfg_preempt_class,
  input  logic [7:0]    cfg_cqf_enable,
  input  logic [31:0]   cfg_cqf_period,
  input  logic [87:0]   cfg_max_sdu,
  input  logic [55:0]   cfg_class_pages,
  input  logic [7:0]    gate_open,
  input  logic [87:0]   gate_close_ns,
  input  logic          cfg_gate_enable,
  input  logic          tx_express_blocked,
  input  logic [5:0]    tx_cut_words,
  output logic          eg_express_valid,
  output logic [63:0]   eg_express_data,
  output logic [7:0]    eg_express_ctrl,
  input  logic          tx_express_pop,
  output logic          eg_express_loading,
  output logic          eg_preempt_short,
  output logic          eg_preempt_valid,
  output logic [63:0]   eg_preempt_data,
  output logic [7:0]    eg_preempt_ctrl,
  input  logic          tx_preempt_pop,
  output logic [1:0]    eg_event
);

  import tsn_pkg::*;

  localparam logic [2:0] EVENT_LINK_CUT = 3'd0;
  localparam logic [2:0] EVENT_STORED   = 3'd1;
  localparam logic [2:0] EVENT_CUT_DONE = 3'd2;
  localparam logic [2:0] EVENT_DROP     = 3'd3;

  // Input registers
  // The first bits are also kept in a copy of their own, for the select of the express head, which
  // must not wait behind the other loads of the control bits.
  logic [191:0] in_data;
  logic [23:0]  in_ctrl;
  logic [2:0]   in_first;
  logic [2:0]   lane_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ctrl <= 24'd0;
      in_first <= 3'd0;
    end else begin
      in_ctrl <= xbo_ctrl;
      for (int lane = 0; lane < 3; lane++) begin
        in_first[lane] <= xbo_ctrl[8*lane + CTRL_FIRST];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      lane_first[lane] = in_ctrl[8*lane + CTRL_VALID] && in_first[lane];
    end
  end

  always_ff @(posedge clk) begin
    in_data <= xbo_data;
  end

  // Settings, registered on our side
  logic [TRAFFIC_CLASSES-1:0]       preempt_class;
  logic [TRAFFIC_CLASSES-1:0]       cqf_enable;
  logic [TRAFFIC_CLASSES-1:0]       cut_class;
  logic [TRAFFIC_CLASSES-1:0][10:0] max_sdu;
  logic [TRAFFIC_CLASSES-1:0][6:0]  class_pages;

  always_ff @(posedge clk) begin
    for (int class_index = 0; class_index < TRAFFIC_CLASSES; class_index++) begin
      preempt_class[class_index] <= cfg_preempt_class[class_index];
      cqf_enable[class_index] <= cfg_cqf_enable[class_index];
      cut_class[class_index] <= !cfg_preempt_class[class_index] && !cfg_cqf_enable[class_index];
      max_sdu[class_index] <= cfg_max_sdu[11*class_index +: 11];
      class_pages[class_index] <= cfg_class_pages[7*class_index +: 7];
    end
  end

  // Write side
  logic [2:0]       write_valid;
  logic [2:0][1:0]  write_bank;
  logic [2:0][7:0]  write_row;
  logic             desc_valid;
  logic [CLASS_BITS-1:0] desc_class;
  logic [1:0]       desc_start;
  logic             desc_alloc;
  logic [5:0]       prefetch_request;
  logic [5:0][5:0]  prefetch_page;
  logic [5:0]       prefetch_grant;
  logic [5:0]       alloc_page;
  logic             alloc_valid;
  logic             event_valid;
  logic [2:0]       event_type;
  logic [5:0]       event_frame;
  logic [CLASS_BITS-1:0] event_class;
  logic [10:0]      event_length;
  logic             event_error;
  logic [3:0]       event_pages;
  logic             event_return;
  logic [5:0]       event_return_page;
  logic [5:0]       live_valid;
  logic [5:0][5:0]  live_frame;
  logic [5:0][7:0]  live_limit;
  logic [5:0]       ended_valid;
  logic [5:0][5:0]  ended_frame;
  logic [5:0][10:0] ended_length;
  logic [5:0]       ended_error;
  logic [5:0][7:0]  ended_limit;
  logic             bypass_offer;
  logic             bypass_taken;
  logic [2:0][TRAFFIC_CLASSES-1:0] lane_held;
  logic [5:0][CLASS_BITS-1:0] writer_class;

  eg_write #(
    .TRAFFIC_CLASSES(TRAFFIC_CLASSES)
  ) u_write (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(in_data),
    .in_ctrl(in_ctrl),
    .cut_class(cut_class),
    .max_sdu(max_sdu),
    .bypass_taken(bypass_taken),
    .alloc_page(alloc_page),
    .alloc_valid(alloc_valid),
    .prefetch_grant(prefetch_grant),
    .lane_held(lane_held),
    .writer_class(writer_class),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_row(write_row),
    .desc_valid(desc_valid),
    .desc_class(desc_class),
    .desc_start(desc_start),
    .desc_alloc(desc_alloc),
    .prefetch_request(prefetch_request),
    .prefetch_page(prefetch_page),
    .event_valid(event_valid),
    .event_type(event_type),
    .event_frame(event_frame),
    .event_class(event_class),
    .event_length(event_length),
    .event_error(event_error),
    .event_pages(event_pages),
    .event_return(event_return),
    .event_return_page(event_return_page),
    .live_valid(live_valid),
    .live_frame(live_frame),
    .live_limit(live_limit),
    .ended_valid(ended_valid),
    .ended_frame(ended_frame),
    .ended_length(ended_length),
    .ended_error(ended_error),
    .ended_limit(ended_limit)
  );

  // Page store and credits
  logic [63:0][5:0] next_page;
  logic [63:0][1:0] frame_start;
  logic [1:0]       free_valid;
  logic [1:0][5:0]  free_page;
  logic [1:0][CLASS_BITS-1:0] free_class;
  logic             drain_valid;
  logic [5:0]       drain_frame;
  logic [CLASS_BITS-1:0] drain_class;
  logic [10:0]      drain_length;
  logic             drain_whole;
  logic             drain_ack;

  eg_pages #(
    .TRAFFIC_CLASSES(TRAFFIC_CLASSES)
  ) u_pages (
    .clk(clk),
    .rst_n(rst_n),
    .preempt_class(preempt_class),
    .class_pages(class_pages),
    .desc_valid(desc_valid),
    .desc_class(desc_class),
    .desc_start(desc_start),
    .desc_alloc(desc_alloc),
    .prefetch_request(prefetch_request),
    .prefetch_page(prefetch_page),
    .event_valid(event_valid),
    .event_type(event_type),
    .event_class(event_class),
    .event_pages(event_pages),
    .event_return(event_return),
    .event_return_page(event_return_page),
    .free_valid(free_valid),
    .free_page(free_page),
    .free_class(free_class),
    .drain_valid(drain_valid),
    .drain_frame(drain_frame),
    .drain_class(drain_class),
    .drain_length(drain_length),
    .drain_whole(drain_whole),
    .drain_ack(drain_ack),
    .alloc_page(alloc_page),
    .alloc_valid(alloc_valid),
    .prefetch_grant(prefetch_grant),
    .next_page(next_page),
    .frame_start(frame_start),
    .xbo_credit(xbo_credit),
    .xbo_credit_near(xbo_credit_near),
    .writer_class(writer_class)
  );

  // Gate times
  // The guard band test is registered with 7 ns of margin, which covers one cycle of a falling
  // close time, so the head valid only waits for gate bits. A saturated close time is taken in
  // the cycle itself, because it passes the longest frame only then.
  logic [TRAFFIC_CLASSES-1:0][13:0] close_scaled;
  logic [TRAFFIC_CLASSES-1:0]       gate_saturated;
  logic [TRAFFIC_CLASSES-1:0]       bypass_pass;
  logic [TRAFFIC_CLASSES-1:0]       bypass_gate;

  always_comb begin
    for (int class_index = 0; class_index < TRAFFIC_CLASSES; class_index++) begin
      logic [10:0] close;
      close = gate_close_ns[11*class_index +: 11];
      close_scaled[class_index] = {1'b0, close, 2'b00} + {3'b000, close};
      gate_saturated[class_index] = gate_open[class_index] && close == 11'd1248;
      bypass_gate[class_index] = gate_saturated[class_index] || (gate_open[class_index] && bypass_pass[class_index]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_pass <= '0;
    end else begin
      for (int class_index = 0; class_index < TRAFFIC_CLASSES; class_index++) begin
        bypass_pass[class_index] <= close_scaled[class_index]
          >= {(12'(max_sdu[class_index]) + 12'd24), 2'b00} + 14'd35;
      end
    end
  end

  // Class queues and selection
  logic             pick_express_next;
  logic             pick_express_valid;
  logic [CLASS_BITS-1:0] pick_express_class;
  logic [5:0]       pick_express_frame;
  logic [10:0]      pick_express_length;
  logic             pick_express_cut;
  logic             pick_preempt_valid;
  logic [CLASS_BITS-1:0] pick_preempt_class;
  logic [5:0]       pick_preempt_frame;
  logic [10:0]      pick_preempt_length;
  logic             dequeue_express_valid;
  logic [CLASS_BITS-1:0] dequeue_express_class;
  logic             dequeue_preempt_valid;
  logic [CLASS_BITS-1:0] dequeue_preempt_class;
  logic             pick_express_done;
  logic             pick_express_error;
  logic             cut_done;
  logic             follow_express_valid;
  logic             follow_preempt_valid;
  logic             follow_head;
  logic [CLASS_BITS-1:0] follow_class;
  logic [5:0]       follow_frame;
  logic [10:0]      follow_length;
  logic             follow_cut;
  logic             follow_done;
  logic             follow_error;
  logic [TRAFFIC_CLASSES-1:0]      class_ready;
  logic [TRAFFIC_CLASSES-1:0][5:0] class_head;

  eg_queues #(
    .TRAFFIC_CLASSES(TRAFFIC_CLASSES)
  ) u_queues (
    .clk(clk),
    .rst_n(rst_n),
    .preempt_class(preempt_class),
    .cqf_enable(cqf_enable),
    .cfg_cqf_period(cfg_cqf_period),
    .max_sdu(max_sdu),
    .gate_open(gate_open[TRAFFIC_CLASSES-1:0]),
    .gate_saturated(gate_saturated),
    .close_scaled(close_scaled),
    .event_valid(event_valid),
    .event_type(event_type),
    .event_frame(event_frame),
    .event_class(event_class),
    .event_length(event_length),
    .event_error(event_error),
    .event_pages(event_pages),
    .pop_express_valid(dequeue_express_valid),
    .pop_express_class(dequeue_express_class),
    .pop_preempt_valid(dequeue_preempt_valid),
    .pop_preempt_class(dequeue_preempt_class),
    .drain_ack(drain_ack),
    .pick_express_next(pick_express_next),
    .pick_express_valid(pick_express_valid),
    .pick_express_class(pick_express_class),
    .pick_express_frame(pick_express_frame),
    .pick_express_length(pick_express_length),
    .pick_express_cut(pick_express_cut),
    .pick_express_done(pick_express_done),
    .pick_express_error(pick_express_error),
    .pick_preempt_valid(pick_preempt_valid),
    .pick_preempt_class(pick_preempt_class),
    .pick_preempt_frame(pick_preempt_frame),
    .pick_preempt_length(pick_preempt_length),
    .follow_express_valid(follow_express_valid),
    .follow_preempt_valid(follow_preempt_valid),
    .follow_head(follow_head),
    .follow_class(follow_class),
    .follow_frame(follow_frame),
    .follow_length(follow_length),
    .follow_cut(follow_cut),
    .follow_done(follow_done),
    .follow_error(follow_error),
    .class_ready(class_ready),
    .class_head(class_head),
    .drain_valid(drain_valid),
    .drain_frame(drain_frame),
    .drain_class(drain_class),
    .drain_length(drain_length),
    .drain_whole(drain_whole)
  );

  // Channels
  logic             bypass_active;
  logic [1:0]       bypass_lane;
  logic [3:0]       force_write;
  logic [3:0][63:0] bank_rdata;
  logic             express_want;
  logic             express_urgent;
  logic [1:0]       express_bank;
  logic [7:0]       express_row;
  logic [7:0]       express_read_ctrl;
  logic             express_read_patch;
  logic             express_grant;
  logic             express_return;
  logic             express_head_valid;
  logic [63:0]      express_head_data;
  logic [7:0]       express_head_ctrl;
  logic             express_idle;
  logic [3:0]       unused_express_held;
  logic             unused_express_stocked;
  logic             express_flush;
  logic             express_pop;
  logic             preempt_want;
  logic             preempt_urgent;
  logic [1:0]       preempt_bank;
  logic [7:0]       preempt_row;
  logic [7:0]       preempt_read_ctrl;
  logic             preempt_read_patch;
  logic             preempt_grant;
  logic             preempt_return;
  logic             preempt_flush;
  logic [3:0]       preempt_held;
  logic             preempt_stocked;
  logic             unused_preempt_idle;
  logic [2:0]       return_valid;
  logic [2:0]       return_express;
  logic [2:0][1:0]  return_bank;
  logic [2:0][7:0]  return_ctrl;
  logic [2:0]       return_patch;
  logic [63:0]      return_data;

  assign return_data = bank_rdata[return_bank[2]];
  assign express_return = return_valid[2] && return_express[2] && !express_flush;
  assign preempt_return = return_valid[2] && !return_express[2] && !preempt_flush;

  eg_prefetch #(
    .EXPRESS(1'b1),
    .TRAFFIC_CLASSES(TRAFFIC_CLASSES)
  ) u_express (
    .clk(clk),
    .rst_n(rst_n),
    .pick_valid(pick_express_valid),
    .pick_class(pick_express_class),
    .pick_frame(pick_express_frame),
    .pick_length(pick_express_length),
    .pick_cut(pick_express_cut),
    .pick_done(pick_express_done),
    .pick_error(pick_express_error),
    .follow_valid(follow_express_valid),
    .follow_head(follow_head),
    .follow_class(follow_class),
    .follow_frame(follow_frame),
    .follow_length(follow_length),
    .follow_cut(follow_cut),
    .follow_done(follow_done),
    .follow_error(follow_error),
    .class_ready(class_ready),
    .class_head(class_head),
    .max_sdu(max_sdu),
    .gate_open(gate_open[TRAFFIC_CLASSES-1:0]),
    .gate_saturated(gate_saturated),
    .close_scaled(close_scaled),
    .next_page(next_page),
    .frame_start(frame_start),
    .live_valid(live_valid),
    .live_frame(live_frame),
    .live_limit(live_limit),
    .ended_valid(ended_valid),
    .ended_frame(ended_frame),
    .ended_length(ended_length),
    .ended_error(ended_error),
    .ended_limit(ended_limit),
    .done_valid(cut_done),
    .done_frame(event_frame),
    .done_length(event_length),
    .done_error(event_error),
    .read_grant(express_grant),
    .return_valid(express_return),
    .return_data(return_data),
    .return_ctrl(return_ctrl[2]),
    .return_patch(return_patch[2]),
    .pop(express_pop),
    .read_want(express_want),
    .read_urgent(express_urgent),
    .read_bank(express_bank),
    .read_row(express_row),
    .read_ctrl(express_read_ctrl),
    .read_patch(express_read_patch),
    .head_valid(express_head_valid),
    .head_data(express_head_data),
    .head_ctrl(express_head_ctrl),
    .held(unused_express_held),
    .stocked(unused_express_stocked),
    .idle(express_idle),
    .flush(express_flush),
    .dequeue_valid(dequeue_express_valid),
    .dequeue_class(dequeue_express_class),
    .free_valid(free_valid[0]),
    .free_page(free_page[0]),
    .free_class(free_class[0])
  );

  eg_prefetch #(
    .EXPRESS(1'b0),
    .TRAFFIC_CLASSES(TRAFFIC_CLASSES)
  ) u_preempt (
    .clk(clk),
    .rst_n(rst_n),
    .pick_valid(pick_preempt_valid),
    .pick_class(pick_preempt_class),
    .pick_frame(pick_preempt_frame),
    .pick_length(pick_preempt_length),
    .pick_cut(1'b0),
    .pick_done(1'b1),
    .pick_error(1'b0),
    .follow_valid(follow_preempt_valid),
    .follow_head(follow_head),
    .follow_class(follow_class),
    .follow_frame(follow_frame),
    .follow_length(follow_length),
    .follow_cut(1'b0),
    .follow_done(1'b1),
    .follow_error(1'b0),
    .class_ready(class_ready),
    .class_head(class_head),
    .max_sdu(max_sdu),
    .gate_open(gate_open[TRAFFIC_CLASSES-1:0]),
    .gate_saturated(gate_saturated),
    .close_scaled(close_scaled),
    .next_page(next_page),
    .frame_start(frame_start),
    .live_valid(6'd0),
    .live_frame(live_frame),
    .live_limit(live_limit),
    .ended_valid(6'd0),
    .ended_frame(ended_frame),
    .ended_length(ended_length),
    .ended_error(ended_error),
    .ended_limit(ended_limit),
    .done_valid(1'b0),
    .done_frame(event_frame),
    .done_length(event_length),
    .done_error(event_error),
    .read_grant(preempt_grant),
    .return_valid(preempt_return),
    .return_data(return_data),
    .return_ctrl(return_ctrl[2]),
    .return_patch(return_patch[2]),
    .pop(tx_preempt_pop),
    .read_want(preempt_want),
    .read_urgent(preempt_urgent),
    .read_bank(preempt_bank),
    .read_row(preempt_row),
    .read_ctrl(preempt_read_ctrl),
    .read_patch(preempt_read_patch),
    .head_valid(eg_preempt_valid),
    .head_data(eg_preempt_data),
    .head_ctrl(eg_preempt_ctrl),
    .held(preempt_held),
    .stocked(preempt_stocked),
    .idle(unused_preempt_idle),
    .flush(preempt_flush),
    .dequeue_valid(dequeue_preempt_valid),
    .dequeue_class(dequeue_preempt_class),
    .free_valid(free_valid[1]),
    .free_page(free_page[1]),
    .free_class(free_class[1])
  );

  // Reads ahead of a cut
  // While an express frame is announced, the preemptable channel gives up its reads to it once its
  // FIFO holds every word that the transmitter takes before the first allowed cut. The test is
  // registered from a cycle with at least two words to go, so the cut is still ahead when the reads
  // move. The transmitter is then told to cut there even if the express frame goes away, because
  // the preemptable FIFO may run dry right after the cut.
  // The same signal holds back a continuation until the FIFO has caught up again. The transmitter
  // takes every word of a fragment without a break, so a cycle without a pop in the middle of a
  // frame lies between fragments, where the signal no longer asks for a cut.
  logic preempt_covered;
  logic preempt_yield;
  logic preempt_cut_short;
  logic preempt_cut_short_next;

  assign preempt_cut_short_next = tx_cut_words != 6'd0 && (preempt_cut_short || preempt_yield);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preempt_covered <= 1'b0;
      preempt_cut_short <= 1'b0;
      eg_preempt_short <= 1'b0;
    end else begin
      preempt_covered <= tx_cut_words > 6'd1 && {2'b00, preempt_held} >= tx_cut_words;
      preempt_cut_short <= preempt_cut_short_next;
      eg_preempt_short <= preempt_cut_short_next || (!tx_preempt_pop && !preempt_stocked);
    end
  end

  assign preempt_yield = preempt_covered && eg_express_loading;

  // Read arbitration, popped frames first
  logic       express_ready;
  logic       preempt_ready;
  logic       read_valid;
  logic [1:0] read_bank;
  logic [7:0] read_row;

  assign express_ready = express_want && !force_write[express_bank];
  assign preempt_ready = preempt_want && !force_write[preempt_bank];

  always_comb begin
    express_grant = 1'b0;
    preempt_grant = 1'b0;
    if (express_ready && express_urgent) begin
      express_grant = 1'b1;
    end else if (preempt_ready && preempt_urgent && !preempt_yield) begin
      preempt_grant = 1'b1;
    end else if (express_ready) begin
      express_grant = 1'b1;
    end else if (preempt_ready) begin
      preempt_grant = 1'b1;
    end
  end

  assign read_valid = express_grant || preempt_grant;
  assign read_bank = express_grant ? express_bank : preempt_bank;
  assign read_row = express_grant ? express_row : preempt_row;

  // Reads in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 3'b000;
      return_express <= 3'b000;
      return_bank <= '0;
      return_ctrl <= '0;
      return_patch <= 3'b000;
    end else begin
      return_valid[0] <= read_valid;
      return_express[0] <= express_grant;
      return_bank[0] <= read_bank;
      return_ctrl[0] <= express_grant ? express_read_ctrl : preempt_read_ctrl;
      return_patch[0] <= express_grant ? express_read_patch : preempt_read_patch;
      for (int stage = 1; stage < 3; stage++) begin
        return_valid[stage] <= return_valid[stage - 1]
                            && !(return_express[stage - 1] ? express_flush : preempt_flush);
        return_express[stage] <= return_express[stage - 1];
        return_bank[stage] <= return_bank[stage - 1];
        return_ctrl[stage] <= return_ctrl[stage - 1];
        return_patch[stage] <= return_patch[stage - 1];
      end
    end
  end

  // Banks
  logic [3:0]        ram_enable;
  logic [3:0]        ram_write;
  logic [3:0][7:0]   ram_addr;
  logic [3:0][63:0]  ram_wdata;

  // A bank also hears of every word that may be written to it, which is known before the word's
  // write decision, so that its forced write does not wait for that decision.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [2:0] bank_write_valid;
    logic [2:0] bank_write_maybe;

    for (genvar lane = 0; lane < 3; lane++) begin : g_lane
      assign bank_write_valid[lane] = write_valid[lane] && write_bank[lane] == 2'(bank);
      assign bank_write_maybe[lane] = in_ctrl[8*lane + CTRL_VALID] && write_bank[lane] == 2'(bank);
    end

    eg_bank u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .write_valid(bank_write_valid),
      .write_maybe(bank_write_maybe),
      .write_row(write_row),
      .write_data(in_data),
      .read_valid(read_valid && read_bank == 2'(bank)),
      .read_row(read_row),
      .force_write(force_write[bank]),
      .ram_enable(ram_enable[bank]),
      .ram_write(ram_write[bank]),
      .ram_addr(ram_addr[bank]),
      .ram_wdata(ram_wdata[bank])
    );
  end

  sram_256x64 u_bank0_ram (
    .clk(clk),
    .enable(ram_enable[0]),
    .write(ram_write[0]),
    .addr(ram_addr[0]),
    .wdata(ram_wdata[0]),
    .rdata(bank_rdata[0])
  );

  sram_256x64 u_bank1_ram (
    .clk(clk),
    .enable(ram_enable[1]),
    .write(ram_write[1]),
    .addr(ram_addr[1]),
    .wdata(ram_wdata[1]),
    .rdata(bank_rdata[1])
  );

  sram_256x64 u_bank2_ram (
    .clk(clk),
    .enable(ram_enable[2]),
    .write(ram_write[2]),
    .addr(ram_addr[2]),
    .wdata(ram_wdata[2]),
    .rdata(bank_rdata[2])
  );

  sram_256x64 u_bank3_ram (
    .clk(clk),
    .enable(ram_enable[3]),
    .write(ram_write[3]),
    .addr(ram_addr[3]),
    .wdata(ram_wdata[3]),
    .rdata(bank_rdata[3])
  );

  // Bypass offer
  // Each lane judges its own descriptor, so the offer waits only for the gate bits of its class.
  // The check for other express traffic uses last cycle's selection, to keep the pop path short.
  // A class whose frames are being stored, linked or wait in its queue is not bypassed either,
  // which covers the cycles before such a frame shows in the selection. These terms are registered
  // with the class setting, so the offer is no deeper than before.
  logic [2:0][TRAFFIC_CLASSES-1:0] lane_bypass_class;
  logic [2:0]  lane_offer;
  logic        express_waiting;
  logic [2:0]  lane_select;
  logic [63:0] lane_data;
  logic [7:0]  lane_ctrl;
  logic [1:0]  cut_lane;
  logic        offer_base;
  logic        direct_taken;
  logic        skid_fits;
  logic        skid_taken;
  logic        gates_off;
  logic [TRAFFIC_CLASSES-1:0] skid_pass;
  logic [2:0]  lane_skid;

  localparam int SKID_DEPTH = 6;
  localparam int SKID_BITS = $clog2(SKID_DEPTH + 1);
  // Gate margin of the skid in fifths of a nanosecond, a 6.4 ns cycle for each word it holds
  localparam logic [13:0] SKID_MARGIN = 14'(SKID_DEPTH * 32);

  logic [SKID_DEPTH-1:0][63:0] skid_data;
  logic [SKID_DEPTH-1:0][7:0]  skid_ctrl;
  logic [2:0]                  skid_read;
  logic [2:0]                  skid_write;
  logic [SKID_BITS-1:0]        skid_count;
  logic [SKID_BITS-1:0]        skid_count_next;
  logic                        skid_streaming;
  logic                        skid_streaming_next;
  logic                        skid_busy;
  logic [1:0]                  skid_lane;
  logic                        skid_open;
  logic [1:0]                  skid_source;
  logic [63:0]                 skid_in_data;
  logic [7:0]                  skid_in_ctrl;
  logic                        skid_push;
  logic                        skid_pop;
  logic [63:0]                 skid_head_data;
  logic [7:0]                  skid_head_ctrl;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_bypass_class <= '0;
    end else begin
      for (int lane = 0; lane < 3; lane++) begin
        for (int class_index = 0; class_index < TRAFFIC_CLASSES; class_index++) begin
          lane_bypass_class[lane][class_index] <= cut_class[class_index] && !lane_held[lane][class_index]
            && !class_ready[class_index]
            && !(event_valid && (event_type == EVENT_LINK_CUT || event_type == EVENT_STORED)
                 && event_class == CLASS_BITS'(class_index));
        end
      end
    end
  end

  always_comb begin
    cut_lane = 2'd0;
    for (int lane = 0; lane < 3; lane++) begin
      logic [CLASS_BITS-1:0] lane_class;
      lane_class = in_data[64*lane + DESC_CLASS_LSB +: CLASS_BITS];
      lane_offer[lane] = lane_first[lane] && in_ctrl[8*lane + CTRL_EXPRESS] && !in_data[64*lane + DESC_QUEUED]
                      && lane_bypass_class[lane][lane_class] && bypass_gate[lane_class];
      if (lane_first[lane]) begin
        cut_lane = 2'(lane);
      end
    end
  end

  assign offer_base = lane_offer != 3'd0 && express_idle && !bypass_active && !express_waiting && !skid_streaming;
  assign bypass_offer = offer_base && skid_count == '0;
  assign direct_taken = bypass_offer && tx_express_pop;
  assign skid_fits = offer_base && skid_open && (lane_offer & lane_skid) != 3'd0;
  assign skid_taken = skid_fits && !direct_taken;
  assign bypass_taken = direct_taken || skid_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_active <= 1'b0;
      bypass_lane <= 2'd0;
      express_waiting <= 1'b0;
    end else begin
      express_waiting <= pick_express_valid;
      if (direct_taken) begin
        bypass_active <= 1'b1;
        bypass_lane <= cut_lane;
      end else if (bypass_active && tx_express_pop && eg_express_ctrl[CTRL_LAST]) begin
        bypass_active <= 1'b0;
      end
    end
  end

  // Bypass skid
  // A bypassed frame that the transmitter cannot start at once, because it is in its gap or still
  // sends the skid's earlier frame, streams from its lane into this ring, and the transmitter takes
  // it from there a few cycles later. A frame taken behind k waiting words can find k + 4 words in
  // the ring, because the transmitter pops nothing for up to four cycles between two frames, so the
  // skid opens only below that fill. It stays closed while a preemptable frame is on the line that
  // the transmitter cannot cut at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gates_off <= 1'b1;
      skid_pass <= '0;
    end else begin
      gates_off <= !cfg_gate_enable;
      for (int class_index = 0; class_index < TRAFFIC_CLASSES; class_index++) begin
        skid_pass[class_index] <= close_scaled[class_index]
          >= {(12'(max_sdu[class_index]) + 12'd24), 2'b00} + 14'd35 + SKID_MARGIN;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      logic [CLASS_BITS-1:0] lane_class;
      lane_class = in_data[64*lane + DESC_CLASS_LSB +: CLASS_BITS];
      lane_skid[lane] = gates_off || (gate_open[lane_class] && skid_pass[lane_class]);
    end
  end

  assign skid_open = !tx_express_blocked && 32'(skid_count) <= SKID_DEPTH - 4;
  assign skid_source = skid_streaming ? skid_lane : cut_lane;

  always_comb begin
    skid_in_data = in_data[63:0];
    skid_in_ctrl = in_ctrl[7:0];
    for (int lane = 1; lane < 3; lane++) begin
      if (skid_source == 2'(lane)) begin
        skid_in_data = in_data[64*lane +: 64];
        skid_in_ctrl = in_ctrl[8*lane +: 8];
      end
    end
  end

  assign skid_push = skid_taken
                  || (skid_streaming && skid_in_ctrl[CTRL_VALID] && skid_in_ctrl[CTRL_EXPRESS]);
  assign skid_pop = skid_count != '0 && tx_express_pop;

  always_comb begin
    skid_count_next = skid_count + SKID_BITS'(skid_push) - SKID_BITS'(skid_pop);
    skid_streaming_next = skid_streaming;
    if (skid_taken) begin
      skid_streaming_next = 1'b1;
    end else if (skid_push && skid_in_ctrl[CTRL_LAST]) begin
      skid_streaming_next = 1'b0;
    end
    skid_head_data = skid_data[0];
    skid_head_ctrl = skid_ctrl[0];
    for (int slot = 1; slot < SKID_DEPTH; slot++) begin
      if (32'(skid_read) == slot) begin
        skid_head_data = skid_data[slot];
        skid_head_ctrl = skid_ctrl[slot];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_streaming <= 1'b0;
      skid_busy <= 1'b0;
      skid_lane <= 2'd0;
      skid_read <= '0;
      skid_write <= '0;
      skid_ctrl <= '0;
    end else begin
      assert (!(skid_push && !skid_pop && 32'(skid_count) == SKID_DEPTH));
      skid_count <= skid_count_next;
      skid_streaming <= skid_streaming_next;
      skid_busy <= skid_count_next != '0 || skid_streaming_next;
      if (skid_taken) begin
        skid_lane <= cut_lane;
      end
      if (skid_pop) begin
        skid_read <= (32'(skid_read) == SKID_DEPTH - 1) ? '0 : skid_read + 3'd1;
      end
      if (skid_push) begin
        skid_write <= (32'(skid_write) == SKID_DEPTH - 1) ? '0 : skid_write + 3'd1;
      end
      for (int slot = 0; slot < SKID_DEPTH; slot++) begin
        if (skid_push && 32'(skid_write) == slot) begin
          skid_ctrl[slot] <= skid_in_ctrl;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SKID_DEPTH; slot++) begin
      if (skid_push && 32'(skid_write) == slot) begin
        skid_data[slot] <= skid_in_data;
      end
    end
  end

  // Express channel head
  // While the channel is idle it shows the lane of this cycle's descriptor, and the valid bit alone
  // says whether that is an offer, so the data select does not wait for the offer.
  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      lane_select[lane] = bypass_active ? bypass_lane == 2'(lane) : lane_first[lane];
    end
    lane_data = 64'd0;
    lane_ctrl = 8'd0;
    for (int lane = 0; lane < 3; lane++) begin
      if (lane_select[lane]) begin
        lane_data = lane_data | in_data[64*lane +: 64];
        lane_ctrl = lane_ctrl | in_ctrl[8*lane +: 8];
      end
    end
    if (skid_busy) begin
      eg_express_valid = skid_count != '0;
    end else if (bypass_active) begin
      eg_express_valid = lane_ctrl[CTRL_VALID] && lane_ctrl[CTRL_EXPRESS];
    end else if (bypass_offer) begin
      eg_express_valid = 1'b1;
    end else begin
      eg_express_valid = express_head_valid;
    end
    if (skid_busy) begin
      eg_express_data = skid_head_data;
      eg_express_ctrl = skid_head_ctrl;
    end else if (bypass_active || express_idle) begin
      eg_express_data = lane_data;
      eg_express_ctrl = lane_ctrl;
    end else begin
      eg_express_data = express_head_data;
      eg_express_ctrl = express_head_ctrl;
    end
  end

  // Express frames on their way
  // A picked express frame is announced to the transmitter from the cycle of its pick for as long as
  // it stays picked, which lasts until after its pop, so that the transmitter can cut a preemptable
  // frame, free the reads that the express frame needs, and hold back the continuation. We register
  // the announcement from the selection's next pick, so a pick in the cycle that a continuation
  // could start still holds it back. The announcement also stays up one cycle after the pick ends,
  // so a gate or guard band that fails for a single cycle does not let the continuation in ahead of
  // the frame. An offer that the skid cannot take is linked into its queue and reaches the pick four
  // cycles later, so it is announced for those cycles from a delay line. This leaves out the pop, to
  // keep the transmitter's pop path short, so an offer popped at once is announced as well while the
  // transmitter sends it, which does no harm.
  logic       offer_stored;
  logic [2:0] offer_linking;

  assign offer_stored = offer_base && !skid_fits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_linking <= 3'b000;
      eg_express_loading <= 1'b0;
    end else begin
      offer_linking <= {offer_linking[1:0], offer_stored};
      eg_express_loading <= pick_express_next || pick_express_valid || offer_stored || offer_linking != 3'b000;
    end
  end

  assign cut_done = event_valid && event_type == EVENT_CUT_DONE;
  assign express_pop = tx_express_pop && !bypass_active && !bypass_offer && !skid_busy;

  // Events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eg_event <= 2'b00;
    end else begin
      eg_event[0] <= event_valid && event_type == EVENT_DROP;
      eg_event[1] <= drain_ack && !drain_whole;
    end
  end

endmodule
