// The six write contexts of the egress, one per lane and kind. Each context
// writes its frame at consecutive word addresses and holds its next page ahead,
// so a page crossing never waits for the allocator. A frame starts in the bank
// after the last word that its lane wrote, so its first page loses up to three
// words. Frame ends are held per context and handed on one a cycle, reaching the
// other units in the fourth cycle after the last word, when that word is in its bank.
module eg_write #(
  parameter int TRAFFIC_CLASSES = 8,
  localparam int CLASS_BITS = $clog2(TRAFFIC_CLASSES)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [191:0]      in_data,
  input  logic [23:0]       in_ctrl,
  input  logic [TRAFFIC_CLASSES-1:0]       cut_class,
  input  logic [TRAFFIC_CLASSES-1:0][10:0] max_sdu,
  input  logic              bypass_taken,
  input  logic [5:0]        alloc_page,
  input  logic              alloc_valid,
  input  logic [5:0]        prefetch_grant,
  output logic [2:0][TRAFFIC_CLASSES-1:0] lane_held,
  output logic [5:0][CLASS_BITS-1:0] writer_class,
  output logic [2:0]        write_valid,
  output logic [2:0][1:0]   write_bank,
  output logic [2:0][7:0]   write_row,
  output logic              desc_valid,
  output logic [CLASS_BITS-1:0] desc_class,
  output logic [1:0]        desc_start,
  output logic              desc_alloc,
  output logic [5:0]        prefetch_request,
  output logic [5:0][5:0]   prefetch_page,
  output logic              event_valid,
  output logic [2:0]        event_type,
  output logic [5:0]        event_frame,
  output logic [CLASS_BITS-1:0] event_class,
  output logic [10:0]       event_length,
  output logic              event_error,
  output logic [3:0]        event_pages,
  output logic              event_return,
  output logic [5:0]        event_return_page,
  output logic [5:0]        live_valid,
  output logic [5:0][5:0]   live_frame,
  output logic [5:0][7:0]   live_limit,
  output logic [5:0]        ended_valid,
  output logic [5:0][5:0]   ended_frame,
  output logic [5:0][10:0]  ended_length,
  output logic [5:0]        ended_error,
  output logic [5:0][7:0]   ended_limit
);

  import tsn_pkg::*;

  localparam logic [1:0] MODE_STORE   = 2'd0;
  localparam logic [1:0] MODE_BYPASS  = 2'd1;
  localparam logic [1:0] MODE_DISCARD = 2'd2;
  localparam logic [1:0] MODE_CUT_OFF = 2'd3;

  localparam logic [2:0] EVENT_LINK_CUT = 3'd0;
  localparam logic [2:0] EVENT_STORED   = 3'd1;
  localparam logic [2:0] EVENT_CUT_DONE = 3'd2;
  localparam logic [2:0] EVENT_DROP     = 3'd3;
  localparam logic [2:0] EVENT_BYPASS   = 3'd4;

  // Context state
  logic [5:0]       active;
  logic [5:0][1:0]  mode;
  logic [5:0]       cut;
  logic [5:0][CLASS_BITS-1:0] frame_class;
  logic [5:0][5:0]  frame;
  logic [5:0][5:0]  page;
  logic [5:0][5:0]  next_page;
  logic [5:0]       next_valid;
  logic [5:0][3:0]  offset;
  logic [5:0][7:0]  words;
  logic [5:0][3:0]  pages;
  logic [5:0][2:0]  since;
  logic [2:0][1:0]  lane_bank;

  // Frame ends waiting
  logic [5:0]       end_valid;
  logic [5:0][2:0]  end_type;
  logic [5:0][5:0]  end_frame;
  logic [5:0][CLASS_BITS-1:0] end_class;
  logic [5:0][10:0] end_length;
  logic [5:0]       end_error;
  logic [5:0][3:0]  end_pages;
  logic [5:0]       end_return;
  logic [5:0][5:0]  end_return_page;
  logic [5:0][1:0]  end_age;
  logic [5:0][7:0]  end_limit;

  logic             link_valid;
  logic [5:0]       link_frame;
  logic [CLASS_BITS-1:0] link_class;

  // Words of this cycle
  logic [5:0]       word_here;
  logic [5:0]       word_first;
  logic [5:0]       word_last;
  logic [5:0]       word_error;
  logic [5:0][2:0]  word_bytes;
  logic [5:0]       word_stored;
  logic [5:0]       word_new_page;
  logic [5:0][5:0]  word_page;
  logic [5:0][3:0]  word_offset;
  logic [5:0][10:0] word_length;
  logic [5:0]       word_end;

  logic [1:0]       desc_lane;
  logic [63:0]      desc_data;
  logic             desc_express;
  logic [1:0]       desc_mode;
  logic             desc_cut;
  logic [2:0]       first_count;
  logic [5:0]       serve;
  logic [5:0]       ready;
  logic [5:0]       ready_cut;

  // Stored frames not yet linked, by lane and class
  // A frame of a class that has one of these on its lane is stored as well, because a link at its
  // descriptor or the bypass would put it ahead of an earlier frame of its stream.
  logic [2:0][TRAFFIC_CLASSES-1:0] lane_storing;

  always_comb begin
    lane_storing = '0;
    for (int writer = 0; writer < 6; writer++) begin
      if (active[writer] && mode[writer] == MODE_STORE && !cut[writer]) begin
        lane_storing[writer/2][frame_class[writer]] = 1'b1;
      end
      if (end_valid[writer] && end_type[writer] == EVENT_STORED) begin
        lane_storing[writer/2][end_class[writer]] = 1'b1;
      end
    end
  end

  // The bypass offer is registered from these and this cycle's stored descriptor.
  always_comb begin
    lane_held = lane_storing;
    if (desc_valid && !desc_cut) begin
      lane_held[desc_lane][desc_class] = 1'b1;
    end
  end

  // Descriptor of this cycle
  always_comb begin
    desc_valid = 1'b0;
    desc_lane = 2'd0;
    first_count = 3'd0;
    for (int lane = 0; lane < 3; lane++) begin
      if (in_ctrl[8*lane + CTRL_VALID] && in_ctrl[8*lane + CTRL_FIRST]) begin
        desc_valid = 1'b1;
        desc_lane = 2'(lane);
        first_count = first_count + 3'd1;
      end
    end
  end

  always_comb begin
    case (desc_lane)
      2'd0: begin
        desc_data = in_data[63:0];
        desc_express = in_ctrl[CTRL_EXPRESS];
      end
      2'd1: begin
        desc_data = in_data[127:64];
        desc_express = in_ctrl[8 + CTRL_EXPRESS];
      end
      default: begin
        desc_data = in_data[191:128];
        desc_express = in_ctrl[16 + CTRL_EXPRESS];
      end
    endcase
  end

  assign desc_class = desc_data[DESC_CLASS_LSB +: CLASS_BITS];
  assign desc_start = lane_bank[desc_lane];
  assign desc_cut = desc_express && cut_class[desc_class] && !desc_data[DESC_QUEUED]
                  && !lane_storing[desc_lane][desc_class];
  // The descriptor is written even when the bypass takes it, so the pop only reaches registers.
  assign desc_alloc = desc_valid;
  assign desc_mode = alloc_valid ? MODE_STORE : MODE_DISCARD;

  // Word addresses
  always_comb begin
    for (int writer = 0; writer < 6; writer++) begin
      word_here[writer] = in_ctrl[8*(writer/2) + CTRL_VALID]
                        && (in_ctrl[8*(writer/2) + CTRL_EXPRESS] == writer[0]);
      word_first[writer] = word_here[writer] && in_ctrl[8*(writer/2) + CTRL_FIRST];
      word_last[writer] = word_here[writer] && in_ctrl[8*(writer/2) + CTRL_LAST];
      word_error[writer] = in_ctrl[8*(writer/2) + CTRL_ERROR];
      word_bytes[writer] = in_ctrl[8*(writer/2) + CTRL_BYTES +: 3];
      word_new_page[writer] = !word_first[writer] && offset[writer] == 4'd0;
      if (word_first[writer]) begin
        word_page[writer] = alloc_page;
        word_offset[writer] = {2'b00, lane_bank[writer/2]};
        word_stored[writer] = desc_mode == MODE_STORE;
      end else begin
        word_page[writer] = word_new_page[writer] ? next_page[writer] : page[writer];
        word_offset[writer] = offset[writer];
        word_stored[writer] = word_here[writer] && active[writer] && mode[writer] == MODE_STORE
                            && (!word_new_page[writer] || next_valid[writer]);
      end
      word_length[writer] = {(words[writer] - 8'd1), 3'b000}
                          + (word_stored[writer] ? 11'(word_bytes[writer]) + 11'd1 : 11'd0);
      // A stored frame that finds no page ends here, errored, and its remaining words are dropped.
      word_end[writer] = word_here[writer] && active[writer] && !word_first[writer]
                       && (word_last[writer] ? mode[writer] != MODE_CUT_OFF
                                             : mode[writer] == MODE_STORE && !word_stored[writer]);
    end
  end

  // Bank write requests
  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      if (in_ctrl[8*lane + CTRL_EXPRESS]) begin
        write_valid[lane] = word_stored[2*lane + 1];
        write_bank[lane] = word_offset[2*lane + 1][1:0];
        write_row[lane] = {word_page[2*lane + 1], word_offset[2*lane + 1][3:2]};
      end else begin
        write_valid[lane] = word_stored[2*lane];
        write_bank[lane] = word_offset[2*lane][1:0];
        write_row[lane] = {word_page[2*lane], word_offset[2*lane][3:2]};
      end
    end
  end

  // Page requests
  // The next page is asked for right after a crossing, within the frame's 13 pages.
  always_comb begin
    for (int writer = 0; writer < 6; writer++) begin
      prefetch_request[writer] = active[writer] && mode[writer] == MODE_STORE && !next_valid[writer]
                               && pages[writer] < 4'(MAX_FRAME_PAGES)
                               && !word_first[writer] && !word_last[writer];
      prefetch_page[writer] = page[writer];
    end
  end

  // Frames being cut through, and how far they may be read
  // A word is in its bank four cycles after it arrived, and the last word that has arrived is
  // held back until the frame ends. The copy is a cycle late, which only delays reads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_valid <= '0;
      live_frame <= '0;
      live_limit <= '0;
    end else begin
      for (int writer = 0; writer < 6; writer++) begin
        live_valid[writer] <= active[writer] && mode[writer] == MODE_STORE && cut[writer];
        live_frame[writer] <= frame[writer];
        if (since[writer] >= 3'd3) begin
          live_limit[writer] <= words[writer] - 8'd1;
        end else if (words[writer] > 8'(3'd4 - since[writer])) begin
          live_limit[writer] <= words[writer] - 8'(3'd4 - since[writer]);
        end else begin
          live_limit[writer] <= 8'd0;
        end
      end
    end
  end

  // Context registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
      mode <= '0;
      cut <= '0;
      frame_class <= '0;
      frame <= '0;
      page <= '0;
      next_page <= '0;
      next_valid <= '0;
      offset <= '0;
      words <= '0;
      pages <= '0;
      since <= '0;
    end else begin
      assert (first_count <= 3'd1);
      for (int writer = 0; writer < 6; writer++) begin
        if (word_here[writer]) begin
          since[writer] <= 3'd1;
        end else if (since[writer] != 3'd4) begin
          since[writer] <= since[writer] + 3'd1;
        end
        if (word_first[writer]) begin
          active[writer] <= 1'b1;
          mode[writer] <= bypass_taken ? MODE_BYPASS : desc_mode;
          cut[writer] <= desc_cut && desc_mode == MODE_STORE && !bypass_taken;
          frame_class[writer] <= desc_class;
          frame[writer] <= alloc_page;
          page[writer] <= alloc_page;
          next_valid[writer] <= 1'b0;
          offset[writer] <= {2'b00, lane_bank[writer/2]} + 4'd1;
          words[writer] <= 8'd1;
          pages[writer] <= (desc_mode == MODE_STORE) ? 4'd1 : 4'd0;
        end else if (word_here[writer] && active[writer]) begin
          offset[writer] <= offset[writer] + 4'd1;
          if (word_last[writer]) begin
            active[writer] <= 1'b0;
          end
          if (word_stored[writer]) begin
            words[writer] <= words[writer] + 8'd1;
          end else if (mode[writer] == MODE_STORE) begin
            mode[writer] <= MODE_CUT_OFF;
          end
          if (word_stored[writer] && word_new_page[writer]) begin
            page[writer] <= next_page[writer];
            next_valid[writer] <= 1'b0;
          end
        end
        if (prefetch_grant[writer]) begin
          next_page[writer] <= alloc_page;
          next_valid[writer] <= 1'b1;
          pages[writer] <= pages[writer] + 4'd1;
        end
      end
    end
  end

  assign writer_class = frame_class;

  // Bank of each lane's next word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_bank <= '0;
    end else begin
      for (int lane = 0; lane < 3; lane++) begin
        if (write_valid[lane]) begin
          lane_bank[lane] <= write_bank[lane] + 2'd1;
        end
      end
    end
  end

  // Frame ends
  always_comb begin
    ready = '0;
    ready_cut = '0;
    for (int writer = 0; writer < 6; writer++) begin
      ready[writer] = end_valid[writer] && end_age[writer] >= 2'd2;
      ready_cut[writer] = ready[writer] && end_type[writer] == EVENT_CUT_DONE;
    end
  end

  always_comb begin
    serve = '0;
    if (!link_valid) begin
      if (ready_cut != 6'd0) begin
        serve = ready_cut & (~ready_cut + 6'd1);
      end else begin
        serve = ready & (~ready + 6'd1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_valid <= '0;
      end_type <= '0;
      end_frame <= '0;
      end_class <= '0;
      end_length <= '0;
      end_error <= '0;
      end_pages <= '0;
      end_return <= '0;
      end_return_page <= '0;
      end_age <= '0;
      end_limit <= '0;
      link_valid <= 1'b0;
      link_frame <= '0;
      link_class <= '0;
    end else begin
      link_valid <= desc_valid && desc_cut && desc_mode == MODE_STORE && !bypass_taken;
      link_frame <= alloc_page;
      link_class <= desc_class;
      for (int writer = 0; writer < 6; writer++) begin
        if (serve[writer]) begin
          end_valid[writer] <= 1'b0;
        end else if (end_valid[writer] && end_age[writer] != 2'd3) begin
          end_age[writer] <= end_age[writer] + 2'd1;
          end_limit[writer] <= end_limit[writer] + 8'd1;
        end
        if (word_end[writer]) begin
          assert (!end_valid[writer] || serve[writer]);
          end_valid[writer] <= 1'b1;
          end_age[writer] <= 2'd0;
          end_limit[writer] <= words[writer] - (word_stored[writer] ? 8'd2 : 8'd3);
          end_frame[writer] <= frame[writer];
          end_class[writer] <= frame_class[writer];
          end_length[writer] <= word_length[writer];
          end_pages[writer] <= pages[writer];
          end_return[writer] <= next_valid[writer] && !word_new_page[writer];
          end_return_page[writer] <= next_page[writer];
          end_error[writer] <= word_error[writer] || !word_stored[writer];
          if (mode[writer] == MODE_BYPASS) begin
            end_type[writer] <= EVENT_BYPASS;
          end else if (cut[writer]) begin
            end_type[writer] <= EVENT_CUT_DONE;
          end else if (!word_stored[writer] || word_error[writer]
                       || word_length[writer] > max_sdu[frame_class[writer]]) begin
            end_type[writer] <= EVENT_DROP;
          end else begin
            end_type[writer] <= EVENT_STORED;
          end
        end
      end
    end
  end

  // Ended cut-through frames
  always_comb begin
    for (int writer = 0; writer < 6; writer++) begin
      ended_valid[writer] = end_valid[writer] && end_type[writer] == EVENT_CUT_DONE;
      ended_frame[writer] = end_frame[writer];
      ended_length[writer] = end_length[writer];
      ended_error[writer] = end_error[writer];
      ended_limit[writer] = end_limit[writer];
    end
  end

  // Event port
  // Cut-through links go first, then cut-through ends, then the rest. The port is registered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_type <= EVENT_LINK_CUT;
    end else begin
      event_valid <= link_valid || serve != 6'd0;
      event_type <= EVENT_LINK_CUT;
      for (int writer = 0; writer < 6; writer++) begin
        if (serve[writer]) begin
          event_type <= end_type[writer];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    event_frame <= link_frame;
    event_class <= link_class;
    event_length <= 11'd0;
    event_error <= 1'b0;
    event_pages <= 4'd0;
    event_return <= 1'b0;
    event_return_page <= 6'd0;
    for (int writer = 0; writer < 6; writer++) begin
      if (serve[writer]) begin
        event_frame <= end_frame[writer];
        event_class <= end_class[writer];
        event_length <= end_length[writer];
        event_error <= end_error[writer];
        event_pages <= end_pages[writer];
        event_return <= end_return[writer];
        event_return_page <= end_return_page[writer];
      end
    end
  end

endmodule
