// Class queues of the egress, two per class for cyclic queuing, and the strict
// priority selection with the guard band. The queues are frame lists in flops,
// with each frame entered under its first page. At a swap we mark the frames left
// in the old sending queue and drop them one at a time from its head. Dropped and
// bypassed frames wait in one more queue until their pages are freed.
module eg_queues #(
  parameter int TRAFFIC_CLASSES = 8,
  localparam int CLASS_BITS = $clog2(TRAFFIC_CLASSES)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [TRAFFIC_CLASSES-1:0]       preempt_class,
  input  logic [TRAFFIC_CLASSES-1:0]       cqf_enable,
  input  logic [31:0]       cfg_cqf_period,
  input  logic [TRAFFIC_CLASSES-1:0][10:0] max_sdu,
  input  logic [TRAFFIC_CLASSES-1:0]       gate_open,
  input  logic [TRAFFIC_CLASSES-1:0]       gate_saturated,
  input  logic [TRAFFIC_CLASSES-1:0][13:0] close_scaled,
  input  logic              event_valid,
  input  logic [2:0]        event_type,
  input  logic [5:0]        event_frame,
  input  logic [CLASS_BITS-1:0] event_class,
  input  logic [10:0]       event_length,
  input  logic              event_error,
  input  logic [3:0]        event_pages,
  input  logic              pop_express_valid,
  input  logic [CLASS_BITS-1:0] pop_express_class,
  input  logic              pop_preempt_valid,
  input  logic [CLASS_BITS-1:0] pop_preempt_class,
  input  logic              drain_ack,
  output logic              pick_express_next,
  output logic              pick_express_valid,
  output logic [CLASS_BITS-1:0] pick_express_class,
  output logic [5:0]        pick_express_frame,
  output logic [10:0]       pick_express_length,
  output logic              pick_express_cut,
  output logic              pick_express_done,
  output logic              pick_express_error,
  output logic              pick_preempt_valid,
  output logic [CLASS_BITS-1:0] pick_preempt_class,
  output logic [5:0]        pick_preempt_frame,
  output logic [10:0]       pick_preempt_length,
  output logic              follow_express_valid,
  output logic              follow_preempt_valid,
  output logic              follow_head,
  output logic [CLASS_BITS-1:0] follow_class,
  output logic [5:0]        follow_frame,
  output logic [10:0]       follow_length,
  output logic              follow_cut,
  output logic              follow_done,
  output logic              follow_error,
  output logic [TRAFFIC_CLASSES-1:0]      class_ready,
  output logic [TRAFFIC_CLASSES-1:0][5:0] class_head,
  output logic              drain_valid,
  output logic [5:0]        drain_frame,
  output logic [CLASS_BITS-1:0] drain_class,
  output logic [10:0]       drain_length,
  output logic              drain_whole
);

  // Queue 2k + r is role r of class k, and the last one holds frames to be freed whole
  localparam int QUEUES = 2 * TRAFFIC_CLASSES + 1;
  localparam int QUEUE_BITS = $clog2(QUEUES);
  localparam logic [QUEUE_BITS-1:0] DROP_QUEUE = QUEUE_BITS'(2 * TRAFFIC_CLASSES);

  localparam logic [2:0] EVENT_LINK_CUT = 3'd0;
  localparam logic [2:0] EVENT_STORED   = 3'd1;
  localparam logic [2:0] EVENT_CUT_DONE = 3'd2;
  localparam logic [2:0] EVENT_DROP     = 3'd3;
  localparam logic [2:0] EVENT_BYPASS   = 3'd4;

  // Frame table, indexed by first page
  logic [63:0][5:0]  frame_next;
  logic [63:0][10:0] frame_length;
  logic [63:0]       frame_cut;
  logic [63:0]       frame_done;
  logic [63:0]       frame_error;

  // Queues
  logic [QUEUES-1:0][5:0]  head;
  logic [QUEUES-1:0][5:0]  tail;
  logic [QUEUES-1:0]       filled;
  logic [QUEUES-1:0]       single;
  logic [QUEUES-1:0]       doomed;
  logic [QUEUES-2:0][5:0]  doomed_last;
  logic [QUEUES-1:0][10:0] head_length;
  logic [QUEUES-2:0]       head_cut;
  logic [QUEUES-2:0]       head_done;
  logic [QUEUES-2:0]       head_error;

  logic                    role;
  logic [15:0]             count_low;
  logic [15:0]             count_high;
  logic                    count_carry;
  logic                    swap;

  logic [QUEUE_BITS-1:0]   express_queue;
  logic                    preempt_pending;
  logic [QUEUE_BITS-1:0]   preempt_queue;
  logic [QUEUE_BITS-1:0]   preempt_queue_now;

  logic                    link;
  logic [QUEUE_BITS-1:0]   link_queue;
  logic                    link_cut;
  logic                    link_drop;
  logic                    pop;
  logic [QUEUE_BITS-1:0]   pop_queue;
  logic                    serve_express;
  logic                    serve_preempt;
  logic [5:0]              pop_frame;
  logic [5:0]              pop_next;
  logic                    pop_linked;
  logic                    refresh_valid;
  logic                    refresh_express;
  logic                    refresh_preempt;
  logic                    follow_same;
  logic                    follow_other;
  logic                    follow_outranked;
  logic                    other_valid;
  logic [CLASS_BITS-1:0]   other_class;
  logic [QUEUE_BITS-1:0]   other_queue;
  logic [QUEUE_BITS-1:0]   refresh_queue;
  logic [5:0]              refresh_frame;
  logic                    refresh_snoop;
  logic                    cut_done;
  logic [QUEUE_BITS-1:0]   cut_done_queue;
  logic                    drain_found;
  logic [QUEUE_BITS-1:0]   drain_queue;

  logic [TRAFFIC_CLASSES-1:0] eligible;
  logic [TRAFFIC_CLASSES-1:0] eligible_before;
  logic [TRAFFIC_CLASSES-1:0][QUEUE_BITS-1:0] send_queue;
  logic [CLASS_BITS:0]     pick_express_queue;

  function automatic logic [QUEUE_BITS-1:0] queue_of(input logic [CLASS_BITS-1:0] class_index, input logic second);
    queue_of = QUEUE_BITS'({class_index, second});
  endfunction

  // Links
  assign link_drop = (event_type == EVENT_DROP || event_type == EVENT_BYPASS) && event_pages != 4'd0;
  assign link = event_valid && (event_type == EVENT_LINK_CUT || event_type == EVENT_STORED || link_drop);
  assign link_cut = event_type == EVENT_LINK_CUT;
  assign link_queue = link_drop ? DROP_QUEUE
                    : queue_of(event_class, event_type == EVENT_STORED && cqf_enable[event_class] && !role);

  // Pops
  // The express channel goes first, then the preemptable one, then overrun drops. A channel's pop
  // is served in the cycle it arrives, and a preemptable pop that meets an express one waits a cycle.
  assign serve_express = pop_express_valid;
  assign serve_preempt = (pop_preempt_valid || preempt_pending) && !pop_express_valid;
  assign express_queue = send_queue[pop_express_class];
  assign preempt_queue_now = preempt_pending ? preempt_queue : send_queue[pop_preempt_class];

  always_comb begin
    drain_found = 1'b0;
    drain_queue = '0;
    for (int queue = QUEUES - 1; queue >= 0; queue--) begin
      if (doomed[queue]) begin
        drain_found = 1'b1;
        drain_queue = QUEUE_BITS'(queue);
      end
    end
  end

  assign drain_whole = drain_queue == DROP_QUEUE;

  assign drain_valid = drain_found && !pop_express_valid && !pop_preempt_valid && !preempt_pending
                    && !(refresh_valid && refresh_queue == drain_queue);
  assign drain_frame = head[drain_queue];
  assign drain_class = drain_queue[CLASS_BITS:1];
  assign drain_length = head_length[drain_queue];

  assign pop = serve_express || serve_preempt || drain_ack;
  assign pop_queue = serve_express ? express_queue : (serve_preempt ? preempt_queue_now : drain_queue);
  assign pop_frame = head[pop_queue];
  assign pop_next = pop_linked ? event_frame : frame_next[pop_frame];

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      single[queue] = filled[queue] && head[queue] == tail[queue];
    end
  end

  // Cyclic-queuing period
  // The count starts at 2 so that its registered end needs no subtraction, and the carry
  // into the upper half is registered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_low <= 16'd2;
      count_high <= 16'd0;
      count_carry <= 1'b0;
      swap <= 1'b0;
      role <= 1'b0;
    end else begin
      swap <= !swap && {count_high, count_low} >= cfg_cqf_period;
      count_carry <= !swap && count_low == 16'hFFFE;
      if (swap) begin
        count_low <= 16'd2;
        count_high <= 16'd0;
        role <= !role;
      end else begin
        count_low <= count_low + 16'd1;
        if (count_carry) begin
          count_high <= count_high + 16'd1;
        end
      end
    end
  end

  // Queue registers
  assign pop_linked = link && link_queue == pop_queue && single[pop_queue];
  assign refresh_snoop = cut_done && event_frame == refresh_frame;
  assign cut_done = event_valid && event_type == EVENT_CUT_DONE;
  assign cut_done_queue = queue_of(event_class, 1'b0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      filled <= '0;
      doomed <= '0;
      doomed_last <= '0;
      head_length <= '0;
      head_cut <= '0;
      head_done <= '0;
      head_error <= '0;
      refresh_valid <= 1'b0;
      refresh_express <= 1'b0;
      refresh_preempt <= 1'b0;
      refresh_queue <= '0;
      refresh_frame <= '0;
      preempt_pending <= 1'b0;
      preempt_queue <= '0;
    end else begin
      if (pop_preempt_valid && pop_express_valid) begin
        preempt_pending <= 1'b1;
        preempt_queue <= send_queue[pop_preempt_class];
      end else if (serve_preempt) begin
        preempt_pending <= 1'b0;
      end
      assert (!(pop_preempt_valid && preempt_pending));
      // The new head of a popped queue is kept aside, so its refresh needs no select of the queue
      refresh_valid <= pop && !single[pop_queue];
      refresh_express <= serve_express;
      refresh_preempt <= serve_preempt;
      refresh_queue <= pop_queue;
      refresh_frame <= pop_next;
      for (int queue = 0; queue < QUEUES; queue++) begin
        if (link && 32'(link_queue) == queue) begin
          tail[queue] <= event_frame;
          filled[queue] <= 1'b1;
        end else if (pop && 32'(pop_queue) == queue && single[queue]) begin
          filled[queue] <= 1'b0;
        end
        if (link && 32'(link_queue) == queue
            && (!filled[queue] || (pop && 32'(pop_queue) == queue && single[queue]))) begin
          head[queue] <= event_frame;
          head_length[queue] <= event_length;
          if (queue < QUEUES - 1) begin
            head_cut[queue] <= link_cut;
            head_done[queue] <= !link_cut;
            head_error[queue] <= 1'b0;
          end
        end else if (pop && 32'(pop_queue) == queue) begin
          head[queue] <= pop_next;
        end else if (refresh_valid && 32'(refresh_queue) == queue) begin
          head_length[queue] <= refresh_snoop ? event_length : frame_length[refresh_frame];
          if (queue < QUEUES - 1) begin
            head_cut[queue] <= frame_cut[refresh_frame];
            head_done[queue] <= refresh_snoop || frame_done[refresh_frame];
            head_error[queue] <= refresh_snoop ? event_error : frame_error[refresh_frame];
          end
        end else if (queue < QUEUES - 1 && cut_done && 32'(cut_done_queue) == queue
                     && head[queue] == event_frame) begin
          head_length[queue] <= event_length;
          head_done[queue] <= 1'b1;
          head_error[queue] <= event_error;
        end
        // Frames popped by a channel are served before any drop, so the mark can end at the tail.
        if (queue < QUEUES - 1) begin
          if (swap && cqf_enable[queue / 2] && (queue % 2) == 32'(role)) begin
            doomed[queue] <= filled[queue] && !(pop && 32'(pop_queue) == queue && single[queue]);
            doomed_last[queue] <= tail[queue];
          end else if (pop && 32'(pop_queue) == queue && pop_frame == doomed_last[queue]) begin
            doomed[queue] <= 1'b0;
          end
        end
      end
      doomed[QUEUES-1] <= (link && link_queue == DROP_QUEUE)
                       || (filled[QUEUES-1] && !(pop && pop_queue == DROP_QUEUE && single[QUEUES-1]));
    end
  end

  // Frame table writes
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 64; entry++) begin
      if (link && filled[link_queue] && 32'(tail[link_queue]) == entry) begin
        frame_next[entry] <= event_frame;
      end
      if (event_valid && 32'(event_frame) == entry) begin
        if (event_type == EVENT_LINK_CUT) begin
          frame_cut[entry] <= 1'b1;
          frame_done[entry] <= 1'b0;
          frame_error[entry] <= 1'b0;
        end else if (event_type == EVENT_STORED) begin
          frame_cut[entry] <= 1'b0;
          frame_done[entry] <= 1'b1;
          frame_error[entry] <= 1'b0;
          frame_length[entry] <= event_length;
        end else begin
          frame_done[entry] <= 1'b1;
          frame_error[entry] <= event_error;
          frame_length[entry] <= event_length;
        end
      end
    end
  end

  // Selection
  // A cyclic-queuing class is not shown in the swap cycle, so no pop can meet the marking.

  always_comb begin
    for (int class_index = 0; class_index < TRAFFIC_CLASSES; class_index++) begin
      logic [QUEUE_BITS-1:0] queue;
      logic [10:0] length;
      logic [13:0] needed;
      queue = queue_of(CLASS_BITS'(class_index), cqf_enable[class_index] && role);
      send_queue[class_index] = queue;
      length = head_cut[queue[CLASS_BITS:0]] ? max_sdu[class_index] : head_length[queue];
      needed = {(12'(length) + 12'd24), 2'b00} + 14'd35;
      eligible[class_index] = filled[queue] && !doomed[queue] && gate_open[class_index]
                           && !(refresh_valid && refresh_queue == queue)
                           && !(swap && cqf_enable[class_index])
                           && (gate_saturated[class_index] || close_scaled[class_index] >= needed);
    end
  end

  always_comb begin
    for (int class_index = 0; class_index < TRAFFIC_CLASSES; class_index++) begin
      class_ready[class_index] = filled[send_queue[class_index]] && !doomed[send_queue[class_index]]
                              && !(refresh_valid && refresh_queue == send_queue[class_index])
                              && !(swap && cqf_enable[class_index]);
      class_head[class_index] = head[send_queue[class_index]];
    end
  end

  // The priority pick works on last cycle's eligibility.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible_before <= '0;
    end else begin
      eligible_before <= eligible;
    end
  end

  assign pick_express_next = (eligible & ~preempt_class) != '0;

  always_comb begin
    pick_express_valid = 1'b0;
    pick_express_class = '0;
    pick_preempt_valid = 1'b0;
    pick_preempt_class = '0;
    for (int class_index = 0; class_index < TRAFFIC_CLASSES; class_index++) begin
      if (eligible_before[class_index] && !preempt_class[class_index]) begin
        pick_express_valid = 1'b1;
        pick_express_class = CLASS_BITS'(class_index);
      end
      if (eligible_before[class_index] && preempt_class[class_index]) begin
        pick_preempt_valid = 1'b1;
        pick_preempt_class = CLASS_BITS'(class_index);
      end
    end
  end

  assign pick_express_queue = send_queue[pick_express_class][CLASS_BITS:0];
  assign pick_express_frame = head[send_queue[pick_express_class]];
  assign pick_express_length = head_length[send_queue[pick_express_class]];
  assign pick_express_cut = head_cut[pick_express_queue];
  assign pick_express_done = head_done[pick_express_queue];
  assign pick_express_error = head_error[pick_express_queue];
  assign pick_preempt_frame = head[send_queue[pick_preempt_class]];
  assign pick_preempt_length = head_length[send_queue[pick_preempt_class]];

  // Follow-on pick
  // Two cycles after a channel's pop we offer it the frame that the selection will show next, so the
  // channel can read it while the popped frame is still being sent. That is the frame behind the
  // popped one in its queue, or the head of another class of the channel's kind that was eligible in
  // the cycle before, whichever class is higher. The popped class's own eligibility is stale in that
  // cycle, so it is left out. The choice between the two depends on registers only, because the frame
  // it selects goes on into the channel's start offset. The channel drops the offer again if the
  // selection then picks another frame, so the frame behind the popped one is not offered while a
  // higher class of the channel is eligible.
  always_comb begin
    follow_outranked = 1'b0;
    other_valid = 1'b0;
    other_class = '0;
    for (int class_index = 0; class_index < TRAFFIC_CLASSES; class_index++) begin
      if (eligible[class_index] && preempt_class[class_index] == refresh_preempt
          && CLASS_BITS'(class_index) > refresh_queue[CLASS_BITS:1]) begin
        follow_outranked = 1'b1;
      end
      if (eligible_before[class_index] && preempt_class[class_index] == refresh_preempt
          && CLASS_BITS'(class_index) != refresh_queue[CLASS_BITS:1]) begin
        other_valid = 1'b1;
        other_class = CLASS_BITS'(class_index);
      end
    end
  end

  assign other_queue = send_queue[other_class];
  assign follow_other = (refresh_express || refresh_preempt) && other_valid
                     && (other_class > refresh_queue[CLASS_BITS:1] || !(refresh_valid && !doomed[refresh_queue]));
  assign follow_same = refresh_valid && !doomed[refresh_queue] && !follow_outranked && !follow_other;
  assign follow_express_valid = (follow_same || follow_other) && refresh_express;
  assign follow_preempt_valid = (follow_same || follow_other) && refresh_preempt;
  assign follow_head = follow_other;
  assign follow_class = follow_other ? other_class : refresh_queue[CLASS_BITS:1];
  assign follow_frame = follow_other ? head[other_queue] : refresh_frame;
  assign follow_length = follow_other ? head_length[other_queue]
                       : (refresh_snoop ? event_length : frame_length[refresh_frame]);
  assign follow_cut = follow_other ? head_cut[other_queue[CLASS_BITS:0]] : frame_cut[refresh_frame];
  assign follow_done = follow_other ? head_done[other_queue[CLASS_BITS:0]] : (refresh_snoop || frame_done[refresh_frame]);
  assign follow_error = follow_other ? head_error[other_queue[CLASS_BITS:0]]
                      : (refresh_snoop ? event_error : frame_error[refresh_frame]);

endmodule
