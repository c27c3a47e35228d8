// Page store of the egress buffer with the free map, page chains, reservations
// and admission credits. The transmit channels give back the pages of a sent frame
// one at a time as their reads leave them. A dropped frame is freed by walking its
// chain from its first page, one page a cycle, and the next drop waits until the
// walk is done. One page is allocated a cycle, descriptors first.
module eg_pages #(
  parameter int TRAFFIC_CLASSES = 8,
  localparam int CLASS_BITS = $clog2(TRAFFIC_CLASSES)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [TRAFFIC_CLASSES-1:0]      preempt_class,
  input  logic [TRAFFIC_CLASSES-1:0][6:0] class_pages,
  input  logic              desc_valid,
  input  logic [CLASS_BITS-1:0] desc_class,
  input  logic [1:0]        desc_start,
  input  logic              desc_alloc,
  input  logic [5:0]        prefetch_request,
  input  logic [5:0][5:0]   prefetch_page,
  input  logic              event_valid,
  input  logic [2:0]        event_type,
  input  logic [CLASS_BITS-1:0] event_class,
  input  logic [3:0]        event_pages,
  input  logic              event_return,
  input  logic [5:0]        event_return_page,
  input  logic [1:0]        free_valid,
  input  logic [1:0][5:0]   free_page,
  input  logic [1:0][CLASS_BITS-1:0] free_class,
  input  logic              drain_valid,
  input  logic [5:0]        drain_frame,
  input  logic [CLASS_BITS-1:0] drain_class,
  input  logic [10:0]       drain_length,
  input  logic              drain_whole,
  output logic              drain_ack,
  output logic [5:0]        alloc_page,
  output logic              alloc_valid,
  output logic [5:0]        prefetch_grant,
  output logic [63:0][5:0]  next_page,
  output logic [63:0][1:0]  frame_start,
  output logic [7:0]        xbo_credit,
  output logic [7:0]        xbo_credit_near,
  input  logic [5:0][CLASS_BITS-1:0] writer_class
);

  import tsn_pkg::*;

  localparam logic [2:0] EVENT_LINK_CUT = 3'd0;
  localparam logic [2:0] EVENT_DROP     = 3'd3;
  localparam logic [2:0] EVENT_BYPASS   = 3'd4;

  logic [63:0]      page_free;
  logic             walk_busy;
  logic [5:0]       walk_page;
  logic [3:0]       walk_count;
  logic [6:0]       free_count;
  logic [6:0]       reserved;
  logic [TRAFFIC_CLASSES-1:0][6:0] held;
  logic [6:0]       held_preempt;

  logic             grant_desc;
  logic             allocate;
  logic [5:0]       link_page;
  logic             event_end;
  logic             event_whole;
  logic             release_valid;
  logic [5:0]       release_frame;
  logic [CLASS_BITS-1:0] release_class;
  logic [3:0]       release_pages;
  logic             release_whole;
  logic [63:0]      free_next;
  logic [63:0]      alloc_mask;
  logic [63:0]      candidates;
  logic [63:0]      first_mask;
  logic [5:0]       first_free;
  logic             first_free_valid;
  logic [3:0]       event_kept;
  logic [3:0]       event_unreserve;
  logic [2:0]       pages_freed;
  logic             count_desc;
  logic [CLASS_BITS-1:0] count_desc_class;
  logic             count_allocate;
  logic             count_end;
  logic [CLASS_BITS-1:0] count_end_class;
  logic [3:0]       count_end_kept;
  logic [3:0]       count_unreserve;
  logic             count_release;
  logic [CLASS_BITS-1:0] count_release_class;
  logic [3:0]       count_release_pages;
  logic [2:0]       count_freed;
  logic [1:0]       count_free;
  logic [1:0][CLASS_BITS-1:0] count_free_class;
  logic             room;
  logic [CLASS_BITS-1:0] count_alloc_class;
  logic [CLASS_BITS-1:0] link_class;
  logic [2:0]       arriving;
  logic [TRAFFIC_CLASSES-1:0][2:0] arriving_class;
  logic [TRAFFIC_CLASSES-1:0][6:0] remaining_class;
  logic [3:0]       arriving_preempt;
  logic [7:0]       remaining_preempt;

  // Allocation
  assign grant_desc = desc_alloc && alloc_valid;

  always_comb begin
    prefetch_grant = '0;
    if (alloc_valid && !desc_alloc) begin
      prefetch_grant = prefetch_request & (~prefetch_request + 6'd1);
    end
  end

  assign allocate = grant_desc || prefetch_grant != 6'd0;

  always_comb begin
    link_page = 6'd0;
    link_class = '0;
    for (int writer = 0; writer < 6; writer++) begin
      if (prefetch_grant[writer]) begin
        link_page = prefetch_page[writer];
        link_class = writer_class[writer];
      end
    end
  end

  // Pages of a frame, for each source ahead of the choice
  function automatic logic [3:0] frame_pages(input logic [10:0] length, input logic [1:0] start);
    frame_pages = 4'((12'(length) + 12'd135 + {7'd0, start, 3'd0}) >> 7);
  endfunction

  // Dropped frames and overruns from the drain
  assign event_end = event_valid && event_type != EVENT_LINK_CUT;
  assign event_whole = event_type == EVENT_DROP || event_type == EVENT_BYPASS;

  assign drain_ack = drain_valid && !walk_busy;
  assign release_valid = drain_ack;
  assign release_whole = drain_whole;
  assign release_frame = drain_frame;
  assign release_class = drain_class;
  assign release_pages = frame_pages(drain_length, frame_start[drain_frame]);

  // Chain walk
  logic [5:0] walk_from;

  assign walk_from = walk_busy ? walk_page : release_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_busy <= 1'b0;
      walk_page <= 6'd0;
      walk_count <= 4'd0;
    end else begin
      if (walk_busy) begin
        walk_busy <= walk_count != 4'd1;
        walk_count <= walk_count - 4'd1;
      end else if (release_valid) begin
        walk_busy <= release_pages > 4'd1;
        walk_count <= release_pages - 4'd1;
      end
      walk_page <= next_page[walk_from];
    end
  end

  always_comb begin
    free_next = page_free;
    if (release_valid) begin
      free_next[release_frame] = 1'b1;
    end
    if (walk_busy) begin
      free_next[walk_page] = 1'b1;
    end
    if (allocate) begin
      free_next = free_next & ~alloc_mask;
    end
    if (event_end && event_return) begin
      free_next[event_return_page] = 1'b1;
    end
    for (int channel = 0; channel < 2; channel++) begin
      if (free_valid[channel]) begin
        free_next[free_page[channel]] = 1'b1;
      end
    end
  end

  // Next page to hand out
  // It is found from registers only, so a page freed in this cycle is handed out a cycle later.
  // The page on offer is also held as a one-hot mask, which keeps a decoder out of the search.
  assign candidates = page_free & ~alloc_mask;
  assign first_mask = candidates & (~candidates + 64'd1);
  assign first_free_valid = candidates != 64'd0;

  always_comb begin
    first_free = 6'd0;
    for (int index = 0; index < 64; index++) begin
      if (first_mask[index]) begin
        first_free = first_free | 6'(index);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_free <= '1;
      alloc_page <= 6'd0;
      alloc_mask <= 64'd1;
      alloc_valid <= 1'b1;
    end else begin
      for (int channel = 0; channel < 2; channel++) begin
        assert (!(free_valid[channel] && page_free[free_page[channel]]));
      end
      page_free <= free_next;
      if (allocate || !alloc_valid) begin
        alloc_page <= first_free;
        alloc_mask <= first_mask;
        alloc_valid <= first_free_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 64; index++) begin
      if (grant_desc && 32'(alloc_page) == index) begin
        frame_start[index] <= desc_start;
      end
      if (prefetch_grant != 6'd0 && 32'(link_page) == index) begin
        next_page[index] <= alloc_page;
      end
    end
  end

  // Accounting
  // A frame holds 13 pages from its descriptor to its end, and then only the pages it kept, less
  // each page that a channel has given back.
  assign event_kept = event_whole ? 4'd0 : event_pages - {3'd0, event_return};
  assign event_unreserve = 4'(MAX_FRAME_PAGES) - event_pages;
  assign pages_freed = (event_end && event_return ? 3'd1 : 3'd0)
                     + (release_valid || walk_busy ? 3'd1 : 3'd0)
                     + (free_valid[0] ? 3'd1 : 3'd0)
                     + (free_valid[1] ? 3'd1 : 3'd0);

  // The counters follow a cycle late
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_desc <= 1'b0;
      count_desc_class <= '0;
      count_allocate <= 1'b0;
      count_end <= 1'b0;
      count_end_class <= '0;
      count_end_kept <= 4'd0;
      count_unreserve <= 4'd0;
      count_release <= 1'b0;
      count_release_class <= '0;
      count_release_pages <= 4'd0;
      count_freed <= 3'd0;
      count_free <= 2'b00;
      count_free_class <= '0;
    end else begin
      count_desc <= desc_valid;
      count_desc_class <= desc_class;
      count_allocate <= allocate;
      count_end <= event_end;
      count_end_class <= event_class;
      count_end_kept <= event_kept;
      count_unreserve <= event_unreserve;
      count_release <= release_valid && !release_whole;
      count_release_class <= release_class;
      count_release_pages <= release_pages;
      count_freed <= pages_freed;
      count_alloc_class <= grant_desc ? desc_class : link_class;
      count_free <= free_valid;
      count_free_class <= free_class;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count <= 7'(PAGE_COUNT);
      reserved <= 7'd0;
      held <= '0;
      held_preempt <= 7'd0;
    end else begin
      logic [6:0] preempt_delta_up;
      logic [6:0] preempt_delta_down;
      free_count <= free_count + 7'(count_freed) - (count_allocate ? 7'd1 : 7'd0);
      reserved <= reserved + (count_desc ? 7'(MAX_FRAME_PAGES) : 7'd0)
                - (count_allocate ? 7'd1 : 7'd0)
                - (count_end ? 7'(count_unreserve) : 7'd0);
      preempt_delta_up = 7'd0;
      preempt_delta_down = 7'd0;
      for (int class_index = 0; class_index < TRAFFIC_CLASSES; class_index++) begin
        logic [6:0] up;
        logic [6:0] down;
        up = (count_desc && 32'(count_desc_class) == class_index) ? 7'(MAX_FRAME_PAGES) : 7'd0;
        down = 7'd0;
        if (count_end && 32'(count_end_class) == class_index) begin
          down = down + 7'(MAX_FRAME_PAGES) - 7'(count_end_kept);
        end
        if (count_release && 32'(count_release_class) == class_index) begin
          down = down + 7'(count_release_pages);
        end
        for (int channel = 0; channel < 2; channel++) begin
          if (count_free[channel] && 32'(count_free_class[channel]) == class_index) begin
            down = down + 7'd1;
          end
        end
        held[class_index] <= held[class_index] + up - down;
        if (preempt_class[class_index]) begin
          preempt_delta_up = preempt_delta_up + up;
          preempt_delta_down = preempt_delta_down + down;
        end
      end
      held_preempt <= held_preempt + preempt_delta_up - preempt_delta_down;
    end
  end

  // Credits
  // A descriptor counted in this cycle is not in the counters yet, so its 13 pages are taken off the
  // credit here. That puts a reservation in xbo_credit two cycles after its descriptor was in the
  // input register, which the grant spacing relies on.
  logic [7:0] counted_pages;
  logic [7:0] counted_preempt;

  assign counted_pages = count_desc ? 8'(MAX_FRAME_PAGES) : 8'd0;
  assign counted_preempt = count_desc && preempt_class[count_desc_class] ? 8'(MAX_FRAME_PAGES) : 8'd0;
  assign room = {1'b0, free_count} >= {1'b0, reserved} + counted_pages + 8'(MAX_FRAME_PAGES);

  logic [TRAFFIC_CLASSES-1:0] credit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      for (int class_index = 0; class_index < TRAFFIC_CLASSES; class_index++) begin
        logic [7:0] class_counted;
        class_counted = count_desc && 32'(count_desc_class) == class_index ? 8'(MAX_FRAME_PAGES) : 8'd0;
        credit[class_index] <= room
          && (!preempt_class[class_index]
              || ({1'b0, held_preempt} + counted_preempt <= 8'(PAGE_COUNT - EXPRESS_RESERVE_PAGES - MAX_FRAME_PAGES)
                  && 8'(held[class_index]) + class_counted + 8'(MAX_FRAME_PAGES) <= 8'(class_pages[class_index])));
      end
    end
  end

  // Classes above the highest are never produced, so their credit stays low
  assign xbo_credit = 8'(credit);

  // Frames still arriving, with what they may still take
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arriving <= 3'd0;
      arriving_class <= '0;
      remaining_class <= '0;
      arriving_preempt <= 4'd0;
      remaining_preempt <= 8'd0;
    end else begin
      arriving <= arriving + (count_desc ? 3'd1 : 3'd0) - (count_end ? 3'd1 : 3'd0);
      for (int class_index = 0; class_index < TRAFFIC_CLASSES; class_index++) begin
        logic desc_here;
        logic end_here;
        logic alloc_here;
        desc_here = count_desc && 32'(count_desc_class) == class_index;
        end_here = count_end && 32'(count_end_class) == class_index;
        alloc_here = count_allocate && 32'(count_alloc_class) == class_index;
        arriving_class[class_index] <= arriving_class[class_index] + (desc_here ? 3'd1 : 3'd0) - (end_here ? 3'd1 : 3'd0);
        remaining_class[class_index] <= remaining_class[class_index] + (desc_here ? 7'(MAX_FRAME_PAGES) : 7'd0)
                                      - (alloc_here ? 7'd1 : 7'd0) - (end_here ? 7'(count_unreserve) : 7'd0);
      end
      arriving_preempt <= arriving_preempt + (count_desc && preempt_class[count_desc_class] ? 4'd1 : 4'd0)
                        - (count_end && preempt_class[count_end_class] ? 4'd1 : 4'd0);
      remaining_preempt <= remaining_preempt + (count_desc && preempt_class[count_desc_class] ? 8'(MAX_FRAME_PAGES) : 8'd0)
                         - (count_allocate && preempt_class[count_alloc_class] ? 8'd1 : 8'd0)
                         - (count_end && preempt_class[count_end_class] ? 8'(count_unreserve) : 8'd0);
    end
  end

  logic [TRAFFIC_CLASSES-1:0] credit_near;
  logic room_near;
  logic [7:0] near_preempt;

  assign room_near = {1'b0, free_count} >= 8'(arriving) + (count_desc ? 8'd2 : 8'd0) + 8'(MAX_FRAME_PAGES);
  assign near_preempt = {1'b0, held_preempt} - remaining_preempt + 8'(arriving_preempt)
                      + (count_desc && preempt_class[count_desc_class] ? 8'd2 : 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_near <= '0;
    end else begin
      for (int class_index = 0; class_index < TRAFFIC_CLASSES; class_index++) begin
        logic [7:0] class_near;
        class_near = 8'(held[class_index]) - 8'(remaining_class[class_index]) + 8'(arriving_class[class_index])
                   + (count_desc && 32'(count_desc_class) == class_index ? 8'd2 : 8'd0);
        credit_near[class_index] <= room_near
          && (!preempt_class[class_index]
              || (near_preempt <= 8'(PAGE_COUNT - EXPRESS_RESERVE_PAGES - MAX_FRAME_PAGES)
                  && class_near + 8'(MAX_FRAME_PAGES) <= 8'(class_pages[class_index])));
      end
    end
  end

  assign xbo_credit_near = 8'(credit_near);

endmodule
