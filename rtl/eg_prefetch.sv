// One transmit channel of the egress, with the reader of the frame picked for it
// and the prefetch FIFO whose head register drives the channel. We show a
// descriptor only once the FIFO is full, holds the whole frame, or has 6 words of
// a frame that is whole in the buffer, so the transmitter never finds the head
// empty inside a frame. Once every word of the sending frame has been read we load
// the next frame behind it in the same FIFO, as the queues offer it two cycles
// after the pop, so stored frames leave back to back. An unpopped descriptor is
// withdrawn when the selection moves to another frame.
module eg_prefetch #(
  parameter logic EXPRESS = 1'b1,
  parameter int   DEPTH = 8,
  parameter int   TRAFFIC_CLASSES = 8,
  localparam int  CLASS_BITS = $clog2(TRAFFIC_CLASSES)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              pick_valid,
  input  logic [CLASS_BITS-1:0] pick_class,
  input  logic [5:0]        pick_frame,
  input  logic [10:0]       pick_length,
  input  logic              pick_cut,
  input  logic              pick_done,
  input  logic              pick_error,
  input  logic              follow_valid,
  input  logic              follow_head,
  input  logic [CLASS_BITS-1:0] follow_class,
  input  logic [5:0]        follow_frame,
  input  logic [10:0]       follow_length,
  input  logic              follow_cut,
  input  logic              follow_done,
  input  logic              follow_error,
  input  logic [TRAFFIC_CLASSES-1:0]       class_ready,
  input  logic [TRAFFIC_CLASSES-1:0][5:0]  class_head,
  input  logic [TRAFFIC_CLASSES-1:0][10:0] max_sdu,
  input  logic [TRAFFIC_CLASSES-1:0]       gate_open,
  input  logic [TRAFFIC_CLASSES-1:0]       gate_saturated,
  input  logic [TRAFFIC_CLASSES-1:0][13:0] close_scaled,
  input  logic [63:0][5:0]  next_page,
  input  logic [63:0][1:0]  frame_start,
  input  logic [5:0]        live_valid,
  input  logic [5:0][5:0]   live_frame,
  input  logic [5:0][7:0]   live_limit,
  input  logic [5:0]        ended_valid,
  input  logic [5:0][5:0]   ended_frame,
  input  logic [5:0][10:0]  ended_length,
  input  logic [5:0]        ended_error,
  input  logic [5:0][7:0]   ended_limit,
  input  logic              done_valid,
  input  logic [5:0]        done_frame,
  input  logic [10:0]       done_length,
  input  logic              done_error,
  input  logic              read_grant,
  input  logic              return_valid,
  input  logic [63:0]       return_data,
  input  logic [7:0]        return_ctrl,
  input  logic              return_patch,
  input  logic              pop,
  output logic              read_want,
  output logic              read_urgent,
  output logic [1:0]        read_bank,
  output logic [7:0]        read_row,
  output logic [7:0]        read_ctrl,
  output logic              read_patch,
  output logic              head_valid,
  output logic [63:0]       head_data,
  output logic [7:0]        head_ctrl,
  output logic [3:0]        held,
  output logic              stocked,
  output logic              idle,
  output logic              flush,
  output logic              dequeue_valid,
  output logic [CLASS_BITS-1:0] dequeue_class,
  output logic              free_valid,
  output logic [5:0]        free_page,
  output logic [CLASS_BITS-1:0] free_class
);

  import tsn_pkg::*;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_LOAD = 2'd1;
  localparam logic [1:0] STATE_SEND = 2'd2;
  localparam int COUNT_BITS = 4;
  localparam int RING = DEPTH - 1;
  // Cycles after a pop until the pick shows the new queue head with its length. The preemptable
  // channel is served one cycle later when both pop together.
  localparam logic [2:0] SETTLED = EXPRESS ? 3'd3 : 3'd4;

  logic [1:0]        state;
  logic [CLASS_BITS-1:0] frame_class;
  logic [5:0]        frame;
  logic [5:0]        page;
  logic [3:0]        offset;
  logic [7:0]        index;
  logic [7:0]        total;
  logic              known;
  logic              cut;
  logic [10:0]       length;
  logic              error;
  logic [COUNT_BITS-1:0] credit;
  logic [COUNT_BITS-1:0] fill;
  logic [63:0]       fifo_data;
  logic [7:0]        fifo_ctrl;
  logic [RING-1:0][63:0] ring_data;
  logic [RING-1:0][7:0]  ring_ctrl;
  logic [2:0]        ring_read;
  logic [63:0]       ring_head_data;
  logic [7:0]        ring_head_ctrl;
  logic [2:0]        ring_write;
  logic              head_load;
  logic              from_ring;
  logic              direct;
  logic              ring_push;

  logic [7:0]        limit;
  logic [7:0]        limit_before;
  logic [7:0]        live_frame_limit;
  logic              live_match;
  logic              ended_match;
  logic [10:0]       ended_frame_length;
  logic              ended_frame_error;
  logic [7:0]        ended_frame_limit;
  logic              still_picked;
  logic              ready;
  logic              reads_done;
  logic [7:0]        pick_total;
  logic              accept;
  logic              accept_pick;
  logic              accept_follow;
  logic              follow_offer;
  logic              follow_held;
  logic [CLASS_BITS-1:0] follow_held_class;
  logic [5:0]        follow_held_frame;
  logic [10:0]       follow_held_length;
  logic              follow_held_cut;
  logic              follow_held_done;
  logic              follow_held_error;
  logic [CLASS_BITS-1:0] follow_offer_class;
  logic              follow_offer_cut;
  logic              follow_offer_done;
  logic              follow_offer_error;
  logic [5:0]        follow_offer_frame;
  logic [10:0]       follow_offer_length;
  logic              whole;
  logic [CLASS_BITS-1:0] next_class;
  logic [5:0]        next_frame;
  logic [10:0]       next_length;
  logic [1:0]        next_start;
  logic              next_cut;
  logic              next_known;
  logic              next_ended;
  logic              draining;
  logic [2:0]        settle;
  logic [5:0]        drain_frame;
  logic [CLASS_BITS-1:0] drain_class;
  logic              withdraw;
  logic              class_ok;
  logic              guard;
  logic              guard_short;
  logic [10:0]       guard_length;
  logic [13:0]       guard_needed;
  logic              complete;
  logic              present;
  logic              take;
  logic              take_last;
  logic              popped;
  logic [63:0]       push_data;
  logic [TRAFFIC_CLASSES-1:0][1:0] class_start;
  logic [2:0]        last_bytes;

  // Read limit
  always_comb begin
    live_match = 1'b0;
    live_frame_limit = 8'd0;
    for (int writer = 0; writer < 6; writer++) begin
      if (live_valid[writer] && live_frame[writer] == frame) begin
        live_match = 1'b1;
        live_frame_limit = live_limit[writer];
      end
    end
    ended_match = 1'b0;
    ended_frame_length = 11'd0;
    ended_frame_error = 1'b0;
    ended_frame_limit = 8'd0;
    for (int writer = 0; writer < 6; writer++) begin
      if (ended_valid[writer] && ended_frame[writer] == frame) begin
        ended_match = 1'b1;
        ended_frame_length = ended_length[writer];
        ended_frame_error = ended_error[writer];
        ended_frame_limit = ended_limit[writer];
      end
    end
    // The last three words of an ended frame commit one a cycle. The ended limit is used
    // even before the length is copied, so the limit does not drop in the cycle after the last word.
    if (ended_match) begin
      limit = ended_frame_limit;
    end else if (known) begin
      limit = total;
    end else if (live_match) begin
      limit = live_frame_limit;
    end else begin
      limit = 8'd0;
    end
  end

  // The limit is registered, which is safe because it only grows within a frame.
  assign read_want = (state == STATE_LOAD || state == STATE_SEND) && index < limit_before
                  && 32'(credit) < DEPTH && !flush;
  assign read_urgent = state == STATE_SEND || draining;
  assign held = credit;

  // Enough of the sending frame is read to go on at line rate from the next word, with the same
  // three cycles of slack against bank writes that a shown descriptor has
  assign stocked = state != STATE_SEND || (known && index == total) || credit >= 4'd5;
  assign total = 8'd1 + 8'((12'(length) + 12'd7) >> 3);
  assign read_bank = offset[1:0];
  assign read_row = {page, offset[3:2]};
  assign last_bytes = length[2:0] - 3'd1;

  always_comb begin
    read_ctrl = 8'd0;
    read_ctrl[CTRL_VALID] = 1'b1;
    read_ctrl[CTRL_EXPRESS] = EXPRESS;
    read_ctrl[CTRL_FIRST] = index == 8'd0;
    if (known && index == total - 8'd1) begin
      read_ctrl[CTRL_LAST] = 1'b1;
      read_ctrl[CTRL_BYTES +: 3] = last_bytes;
      read_ctrl[CTRL_ERROR] = error;
    end
  end

  assign read_patch = index == 8'd0 && !cut;

  // Page free
  // A popped frame gives back each later page once its last word has been read, and its first page,
  // which names the frame in the queues and the write contexts, when its last word is taken. Before
  // the pop at most 8 words are read, which never leave the first page, so a withdrawn frame has
  // given back nothing.
  logic free_read;

  assign free_read = read_grant && state == STATE_SEND && page != frame
                  && (offset == 4'd15 || (known && index == total - 8'd1));

  // Presentation
  // The priority decision is taken a cycle late. The guard band is judged a cycle ahead, so the
  // head valid only waits for single gate bits and registers.
  assign still_picked = pick_valid && pick_class == frame_class && pick_frame == frame;
  assign complete = known && index == total && credit == fill;
  assign guard_length = cut ? max_sdu[frame_class] : length;
  assign guard_needed = {(12'(guard_length) + 12'd24), 2'b00} + 14'd35;
  assign class_ok = class_ready[frame_class] && class_head[frame_class] == frame
                 && ((gate_open[frame_class] && guard)
                     || (gate_saturated[frame_class] && guard_short));
  assign present = state == STATE_LOAD && ready && class_ok && !withdraw;
  assign head_valid = fill != '0 && (!fifo_ctrl[CTRL_FIRST] || present);
  assign head_data = fifo_data;
  assign head_ctrl = fifo_ctrl;
  assign take = head_valid && pop;
  assign take_last = take && fifo_ctrl[CTRL_LAST];
  assign flush = state == STATE_LOAD && withdraw && !draining;
  assign idle = state == STATE_IDLE;
  assign popped = take && fifo_ctrl[CTRL_FIRST];

  // Next pick
  // The queue head and its length are refreshed in different cycles after a dequeue, so behind a
  // sending frame we take a pick only once the refreshed head has reached the pick.
  assign reads_done = known && (index == total || (index == total - 8'd1 && read_grant));
  assign accept_pick = pick_valid
                    && (state == STATE_IDLE || (state == STATE_SEND && reads_done && settle == SETTLED));

  // Before that, the queue offers the frame behind the popped one with the refresh, if it is whole
  // in the buffer. We hold the offer until the reads of the sending frame are done or the pick has settled.
  assign follow_offer = (follow_valid || follow_held) && state == STATE_SEND && settle != SETTLED;
  assign follow_offer_frame = follow_valid ? follow_frame : follow_held_frame;
  assign follow_offer_length = follow_valid ? follow_length : follow_held_length;
  assign follow_offer_class = follow_valid ? follow_class : follow_held_class;
  assign follow_offer_cut = follow_valid ? follow_cut : follow_held_cut;
  assign follow_offer_done = follow_valid ? follow_done : follow_held_done;
  assign follow_offer_error = follow_valid ? follow_error : follow_held_error;
  assign accept_follow = follow_offer && reads_done;
  assign accept = accept_pick || accept_follow;

  assign next_class = accept_follow ? follow_offer_class : pick_class;
  assign next_frame = accept_follow ? follow_offer_frame : pick_frame;
  assign next_length = accept_follow ? follow_offer_length : pick_length;
  // An offered class head takes its start offset from the class, as the pick does
  always_comb begin
    if (!accept_follow || (follow_valid && follow_head)) begin
      next_start = class_start[next_class];
    end else begin
      next_start = frame_start[follow_offer_frame];
    end
  end
  assign next_cut = accept_follow ? follow_offer_cut : pick_cut;
  assign next_known = accept_follow ? !follow_offer_cut || follow_offer_done : !pick_cut || pick_done;
  assign next_ended = next_cut && !next_known && done_valid && done_frame == next_frame;
  assign pick_total = 8'd1 + 8'((12'(next_length) + 12'd7) >> 3);

  // A frame whose words are all in the buffer can be shown once 6 of them are read, because the
  // reads then keep ahead of the transmitter with three cycles to spare.
  assign whole = known && limit == total;

  // Start offset of each class head, so that the pick only chooses among them
  always_comb begin
    for (int class_index = 0; class_index < TRAFFIC_CLASSES; class_index++) begin
      class_start[class_index] = frame_start[class_head[class_index]];
    end
  end

  // Length patch
  always_comb begin
    push_data = return_data;
    if (return_patch) begin
      push_data[62:52] = length;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      draining <= 1'b0;
      settle <= 3'd0;
      drain_frame <= 6'd0;
      drain_class <= '0;
      frame_class <= '0;
      frame <= 6'd0;
      page <= 6'd0;
      offset <= 4'd0;
      index <= 8'd0;
      known <= 1'b0;
      cut <= 1'b0;
      length <= 11'd0;
      error <= 1'b0;
      credit <= '0;
      fill <= '0;
      free_valid <= 1'b0;
      free_page <= 6'd0;
      free_class <= '0;
      ready <= 1'b0;
      withdraw <= 1'b0;
      follow_held <= 1'b0;
      guard <= 1'b0;
      guard_short <= 1'b0;
      limit_before <= 8'd0;
      dequeue_valid <= 1'b0;
      dequeue_class <= '0;
    end else begin
      dequeue_valid <= popped;
      if (popped) begin
        settle <= 3'd0;
      end else if (settle != SETTLED) begin
        settle <= settle + 3'd1;
      end
      dequeue_class <= frame_class;
      ready <= state == STATE_LOAD && !flush && still_picked
            && (ready || 32'(fill) == DEPTH || complete || (draining && 32'(credit) >= DEPTH - 1)
                || (whole && index >= 8'd6));
      guard <= close_scaled[frame_class] >= guard_needed;
      guard_short <= guard_length <= 11'd1536;
      // A stored or ended frame taken behind a sending one is read from the next cycle on
      if (accept && state == STATE_SEND && (!next_cut || (accept_follow && next_known))) begin
        limit_before <= pick_total;
      end else begin
        limit_before <= (state == STATE_IDLE || flush || accept) ? 8'd0 : limit;
      end
      // A follow-on frame is judged against the pick only once the pick has settled
      withdraw <= state == STATE_LOAD && !flush && !still_picked && !popped && settle == SETTLED;
      follow_held <= follow_offer && !accept_follow;
      free_valid <= free_read || take_last;
      free_page <= take_last ? (draining ? drain_frame : frame) : page;
      free_class <= take_last && draining ? drain_class : frame_class;
      assert (!(free_read && take_last));
      if (state == STATE_IDLE) begin
        credit <= '0;
        fill <= '0;
      end else if (flush) begin
        state <= STATE_IDLE;
        credit <= '0;
        fill <= '0;
      end else begin
        if (!known && ended_match) begin
          known <= 1'b1;
          length <= ended_frame_length;
          error <= ended_frame_error;
        end else if (!known && done_valid && done_frame == frame) begin
          known <= 1'b1;
          length <= done_length;
          error <= done_error;
        end
        if (read_grant) begin
          index <= index + 8'd1;
          offset <= offset + 4'd1;
          if (offset == 4'd15) begin
            page <= next_page[page];
          end
        end
        credit <= credit + (read_grant ? 4'd1 : 4'd0) - (take ? 4'd1 : 4'd0);
        fill <= fill + (return_valid ? 4'd1 : 4'd0) - (take ? 4'd1 : 4'd0);
        if (popped) begin
          state <= STATE_SEND;
        end
        if (take_last) begin
          if (draining) begin
            draining <= 1'b0;
          end else begin
            state <= STATE_IDLE;
          end
        end
      end

      // Load the next pick, behind the words of the sending frame if it has not ended
      if (accept) begin
        state <= STATE_LOAD;
        if (state == STATE_SEND && !take_last) begin
          draining <= 1'b1;
          drain_frame <= frame;
          drain_class <= frame_class;
        end
        frame_class <= next_class;
        frame <= next_frame;
        page <= next_frame;
        offset <= {2'b00, next_start};
        index <= 8'd0;
        cut <= next_cut;
        if (next_ended) begin
          known <= 1'b1;
          length <= done_length;
          error <= done_error;
        end else if (accept_follow) begin
          known <= next_known;
          length <= next_length;
          error <= follow_offer_error;
        end else begin
          known <= next_known;
          length <= pick_length;
          error <= pick_cut && pick_error;
        end
      end
    end
  end

  // Follow-on offer
  always_ff @(posedge clk) begin
    if (follow_valid) begin
      follow_held_class <= follow_class;
      follow_held_frame <= follow_frame;
      follow_held_length <= follow_length;
      follow_held_cut <= follow_cut;
      follow_held_done <= follow_done;
      follow_held_error <= follow_error;
    end
  end

  // Head register and ring
  assign head_load = fill == '0 || take;
  assign from_ring = head_load && fill > 4'd1;
  assign direct = head_load && fill <= 4'd1 && return_valid;
  assign ring_push = return_valid && !direct;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_read <= 3'd0;
      ring_write <= 3'd0;
    end else if (state == STATE_IDLE || flush) begin
      ring_read <= 3'd0;
      ring_write <= 3'd0;
    end else begin
      if (from_ring) begin
        ring_read <= (32'(ring_read) == RING - 1) ? 3'd0 : ring_read + 3'd1;
      end
      if (ring_push) begin
        ring_write <= (32'(ring_write) == RING - 1) ? 3'd0 : ring_write + 3'd1;
      end
    end
  end

  always_comb begin
    ring_head_data = ring_data[0];
    ring_head_ctrl = ring_ctrl[0];
    for (int slot = 1; slot < RING; slot++) begin
      if (32'(ring_read) == slot) begin
        ring_head_data = ring_data[slot];
        ring_head_ctrl = ring_ctrl[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (from_ring) begin
      fifo_data <= ring_head_data;
      fifo_ctrl <= ring_head_ctrl;
    end else if (direct) begin
      fifo_data <= push_data;
      fifo_ctrl <= return_ctrl;
    end
    for (int slot = 0; slot < RING; slot++) begin
      if (ring_push && 32'(ring_write) == slot) begin
        ring_data[slot] <= push_data;
        ring_ctrl[slot] <= return_ctrl;
      end
    end
  end

endmodule
