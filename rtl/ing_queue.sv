// Ingress queue for frames that cannot be forwarded yet, in one 256x64 SRAM of 16 pages of 16
// words. Express and preemptable frames each have a write context, so a frame of one kind can be
// written while a frame of the other kind is still open. A frame takes whole pages, chained in
// flops, and the frames form one FIFO in the order of their first words. Accepted words wait in a
// write buffer for the SRAM. The read of the head frame starts once its last word is in the SRAM,
// and the frame is requested on the crossbar only once its descriptor waits in the read-out buffer,
// so the descriptor leaves in the cycle after the grant. A granted read-out takes every SRAM cycle it
// needs, and a word that then finds the write buffer full is refused, which drops its frame.
module ing_queue
  import tsn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_valid,
  input  logic        write_first,
  input  logic        write_last,
  input  logic [2:0]  write_bytes,
  input  logic        write_error,
  input  logic        write_express,
  input  logic [3:0]  write_dest,
  input  logic [63:0] write_data,
  output logic        write_reject,

  output logic        readout_valid,
  output logic        readout_express,
  output logic        readout_first,
  output logic        readout_last,
  output logic [2:0]  readout_bytes,
  output logic        readout_error,
  output logic [63:0] readout_data,
  input  logic        readout_take,
  output logic        readout_active,

  input  logic        suppress_express,
  input  logic        suppress_preempt,
  output logic        xbi_qreq,
  output logic [3:0]  xbi_qreq_dest,
  output logic [2:0]  xbi_qreq_class,
  output logic        xbi_qreq_express,
  input  logic        xbi_qgrant,

  output logic [7:0]  queued_classes,

  output logic        queue_frame,
  output logic        queue_drop
);

  localparam int ENTRIES = 8;
  // Five places cover the three reads in flight and the cycle that a pop takes to free its place,
  // so a granted head leaves at one word a cycle
  localparam int BUFFER = 5;
  localparam int WRITES = 8;
  localparam logic [4:0] ENTRY_FREE_PAGES = 5'd4;

  // Frame list
  logic [3:0] entry_start [ENTRIES];
  logic [7:0] entry_end [ENTRIES];
  logic [2:0] entry_bytes [ENTRIES];
  logic       entry_error [ENTRIES];
  logic [3:0] entry_dest [ENTRIES];
  logic [2:0] entry_class [ENTRIES];
  logic       entry_express [ENTRIES];
  logic       entry_complete [ENTRIES];
  logic       entry_dropped [ENTRIES];
  logic [2:0] head_index;
  logic [2:0] tail_index;
  logic [3:0] entry_count;

  // Write contexts, preemptable at index 0 and express at index 1
  logic        open_valid [2];
  logic [2:0]  open_index [2];
  logic [3:0]  open_start [2];
  logic [3:0]  open_page [2];
  logic [1:0][3:0]  open_offset;
  logic [15:0] open_pages [2];
  logic [1:0][4:0]  open_count;

  // Page pool
  logic        spare_valid;
  logic [3:0]  spare_page;
  logic [4:0]  free_pages;
  logic        take_spare;
  logic        link;
  logic        release_valid;
  logic [15:0] release_mask;
  logic        refill_valid;
  logic [3:0]  refill_page;
  logic [3:0]  follow_next;

  // Write side
  logic       kind;
  logic       page_full;
  logic       no_page;
  logic       rollback;
  logic       retract;
  logic       keep_start;
  logic [2:0] tail_base;
  logic [3:0] first_page;
  logic [3:0] word_page;
  logic [3:0] write_page;
  logic [3:0] write_offset;
  logic       accept_first;
  logic       accept_word;
  logic       store;
  logic       head_done;
  logic       head_skip;
  logic       drop_again;
  logic       write_blocked;
  logic       overflow;
  logic       draining;
  logic       no_room;

  assign kind = write_express;
  assign page_full = open_offset[kind] == 4'd0;
  assign no_page = page_full && !spare_valid;
  assign no_room = no_page || write_blocked;
  assign rollback = write_valid && open_valid[kind] && (write_first || no_room);
  assign retract = rollback && open_index[kind] == tail_index - 3'd1;
  assign tail_base = retract ? open_index[kind] : tail_index;

  // A first word that rolls back its kind's open frame takes over that frame's first page
  assign first_page = open_valid[kind] ? open_start[kind] : spare_page;
  assign word_page = page_full ? spare_page : open_page[kind];
  assign write_page = write_first ? first_page : word_page;
  assign write_offset = write_first ? 4'd0 : open_offset[kind];

  // Room for a new frame
  logic [4:0] reclaim_pages [2];
  logic       room_now;
  logic       room_after_rollback;
  logic       slot_free;

  always_comb begin
    for (int context_kind = 0; context_kind < 2; context_kind++) begin
      reclaim_pages[context_kind] = free_pages + open_count[context_kind];
    end
  end

  assign room_now = spare_valid && free_pages >= ENTRY_FREE_PAGES;
  assign room_after_rollback = reclaim_pages[kind] >= ENTRY_FREE_PAGES;
  assign slot_free = entry_count < 4'(ENTRIES) || retract;
  assign accept_first = write_valid && write_first && slot_free && !write_blocked
                        && (open_valid[kind] ? room_after_rollback : room_now);
  assign accept_word = write_valid && !write_first && open_valid[kind] && !no_room;
  assign store = accept_first || accept_word;
  assign write_reject = write_valid && !accept_first && !accept_word;

  // A frame lost for want of pages, entries or write buffer places
  assign overflow = (write_valid && write_first && !accept_first) || (write_valid && !write_first && open_valid[kind] && no_room);

  assign keep_start = rollback && accept_first;
  assign take_spare = (accept_first && !open_valid[kind]) || (accept_word && page_full);
  assign link = accept_word && page_full;

  // Read side
  logic       reading;
  logic       granted;
  logic       read_start;
  logic       reading_express;
  logic       read_started;
  logic       read_done;
  logic [3:0] read_page;
  logic [3:0] read_offset;
  logic [7:0] read_end;
  logic       read_issue;
  logic       read_first;
  logic       drain;
  logic       drain_last;
  logic [2:0] drain_index;
  logic [3:0] write_count;
  logic       read_is_last;
  logic       read_release;
  logic [2:0] tag_valid;
  logic [2:0] tag_first;
  logic [2:0] tag_last;
  logic [2:0] buffer_count;
  logic [2:0] occupancy;
  logic       grant;

  assign read_is_last = {read_page, read_offset} == read_end;
  assign occupancy = buffer_count + 3'(tag_valid[0]) + 3'(tag_valid[1]) + 3'(tag_valid[2]);
  // Reads go first while the write buffer has room, which fills the read-out buffer before the
  // grant. A full buffer drains first, so a burst that fits is absorbed whole, until the queue has
  // lost a frame for want of room. From then until it is empty a granted head takes every SRAM cycle,
  // because an input at line rate would otherwise hold it back for as long as it sends.
  assign read_first = (granted && draining) || write_count != 4'(WRITES);
  assign read_issue = reading && !read_done && occupancy < 3'(BUFFER) && (write_count == 4'd0 || read_first);
  assign drain = write_count != 4'd0 && !read_issue;

  // A full buffer that cannot drain refuses the word of this cycle, and its frame is rolled back as
  // when it runs out of pages. It depends on registers only, so it stays off the late write path.
  assign write_blocked = write_count == 4'(WRITES) && read_issue;

  assign read_release = read_issue && (read_offset == 4'd15 || read_is_last);
  assign read_start = !reading && entry_count != 4'd0 && entry_complete[head_index] && !entry_dropped[head_index];
  assign grant = xbi_qgrant && reading && !granted;
  assign head_skip = !reading && entry_count != 4'd0 && entry_dropped[head_index];

  // Pages given back by a roll-back and by the read
  logic [15:0] rollback_mask;

  assign rollback_mask = open_pages[kind] & ~(keep_start ? 16'(1) << open_start[kind] : 16'd0);

  always_comb begin
    release_valid = rollback || read_release;
    release_mask = (rollback ? rollback_mask : 16'd0) | (read_release ? 16'(1) << read_page : 16'd0);
    refill_valid = read_release || !keep_start;
    refill_page = read_release ? read_page : open_start[kind];
  end

  ing_queue_pages u_pages (
    .clk(clk),
    .rst_n(rst_n),
    .take(take_spare),
    .link(link),
    .link_from(open_page[kind]),
    .release_valid(release_valid),
    .release_mask(release_mask),
    .refill_valid(refill_valid),
    .refill_page(refill_page),
    .follow_page(read_page),
    .follow_next(follow_next),
    .spare_valid(spare_valid),
    .spare_page(spare_page)
  );

  // Counts
  // Every candidate is formed from registers, and the late write and read-out controls only
  // select among them.
  logic [2:0] tail_next;
  logic [3:0] count_next;
  logic [4:0] free_next;
  logic       leaving;

  assign leaving = head_done || head_skip;

  always_comb begin
    tail_next = tail_index;
    if (retract && !accept_first) begin
      tail_next = tail_index - 3'd1;
    end else if (accept_first && !retract) begin
      tail_next = tail_index + 3'd1;
    end
  end

  always_comb begin
    case ({accept_first, retract, leaving})
      3'b100: count_next = entry_count + 4'd1;
      3'b001, 3'b010, 3'b111: count_next = entry_count - 4'd1;
      3'b011: count_next = entry_count - 4'd2;
      default: count_next = entry_count;
    endcase
  end

  // The read frees its page in any cycle, beside a roll-back or a taken page
  logic [4:0] free_kept;
  logic [4:0] reclaim_kept [2];

  always_comb begin
    free_kept = free_pages + 5'(read_release);
    for (int context_kind = 0; context_kind < 2; context_kind++) begin
      reclaim_kept[context_kind] = reclaim_pages[context_kind] + 5'(read_release);
    end
  end

  always_comb begin
    if (rollback) begin
      free_next = keep_start ? reclaim_kept[kind] - 5'd1 : reclaim_kept[kind];
    end else if (take_spare) begin
      free_next = free_kept - 5'd1;
    end else begin
      free_next = free_kept;
    end
  end

  // Write buffer
  logic [7:0]  pending_addr [WRITES];
  logic [63:0] pending_data [WRITES];
  logic        pending_last [WRITES];
  logic [2:0]  pending_index [WRITES];
  logic [2:0]  store_slot;
  logic [2:0]  drain_slot;

  assign drain_last = pending_last[drain_slot];
  assign drain_index = pending_index[drain_slot];

  // The free slot is loaded in every cycle and kept only by a store, to keep the late accept off
  // the buffer's enables. In a full buffer that slot is the oldest word, so it is loaded only in a
  // cycle in which that word drains.
  always_ff @(posedge clk) begin
    if (!write_blocked) begin
      pending_addr[store_slot] <= {write_page, write_offset};
      pending_data[store_slot] <= write_data;
      pending_last[store_slot] <= write_last && !write_first;
      pending_index[store_slot] <= open_index[kind];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_slot <= 3'd0;
      drain_slot <= 3'd0;
      write_count <= 4'd0;
    end else begin
      assert (!(store && write_count == 4'(WRITES) && !drain));
      store_slot <= store_slot + 3'(store);
      drain_slot <= drain_slot + 3'(drain);
      write_count <= write_count + 4'(store) - 4'(drain);
    end
  end

  logic [63:0] sram_rdata;

  sram_256x64 u_queue_ram (
    .clk(clk),
    .enable(drain || read_issue),
    .write(drain),
    .addr(drain ? pending_addr[drain_slot] : {read_page, read_offset}),
    .wdata(pending_data[drain_slot]),
    .rdata(sram_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int context_kind = 0; context_kind < 2; context_kind++) begin
        open_valid[context_kind] <= 1'b0;
        open_offset[context_kind] <= 4'd0;
        open_count[context_kind] <= 5'd0;
      end
      tail_index <= 3'd0;
      head_index <= 3'd0;
      entry_count <= 4'd0;
      free_pages <= 5'd16;
      queue_frame <= 1'b0;
      queue_drop <= 1'b0;
      drop_again <= 1'b0;
      draining <= 1'b0;
    end else begin
      assert (!(accept_first && accept_word));
      assert (!(grant && head_done));
      assert (!(xbi_qgrant && !grant));
      assert (!(grant && buffer_count == 3'd0));
      assert (!(accept_first && drain && drain_last && drain_index == tail_base));
      assert (!(drop_again && write_valid));
      assert (entry_count <= 4'(ENTRIES) && 3'(entry_count) == tail_index - head_index);
      queue_frame <= accept_word && write_last;
      queue_drop <= rollback || (write_valid && write_first && !accept_first) || drop_again;
      if (overflow) begin
        draining <= 1'b1;
      end else if (entry_count == 4'd0) begin
        draining <= 1'b0;
      end

      // A refused first word that rolled back its kind's open frame loses two frames, so the
      // second drop is counted in the next cycle, which never has a queue write
      drop_again <= rollback && write_first && !accept_first;

      if (rollback) begin
        open_valid[kind] <= 1'b0;
      end
      if (accept_first) begin
        open_valid[kind] <= 1'b1;
        open_offset[kind] <= 4'd1;
        open_count[kind] <= 5'd1;
      end
      if (accept_word) begin
        open_offset[kind] <= open_offset[kind] + 4'd1;
        if (page_full) begin
          open_count[kind] <= open_count[kind] + 5'd1;
        end
        if (write_last) begin
          open_valid[kind] <= 1'b0;
        end
      end

      tail_index <= tail_next;
      entry_count <= count_next;
      free_pages <= free_next;
      if (leaving) begin
        head_index <= head_index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept_first) begin
      open_index[kind] <= tail_base;
      open_start[kind] <= first_page;
      open_page[kind] <= first_page;
      open_pages[kind] <= 16'(1) << first_page;
    end
    if (accept_word && page_full) begin
      open_page[kind] <= spare_page;
      open_pages[kind] <= open_pages[kind] | 16'(1) << spare_page;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < ENTRIES; index++) begin
        entry_complete[index] <= 1'b0;
        entry_dropped[index] <= 1'b0;
      end
    end else begin
      // A rolled-back frame with a later frame behind it stays in the list until it is the head
      if (rollback && !retract) begin
        entry_dropped[open_index[kind]] <= 1'b1;
      end
      if (accept_first) begin
        entry_complete[tail_base] <= 1'b0;
        entry_dropped[tail_base] <= 1'b0;
      end
      // A frame is complete once its last word has left the write buffer
      if (drain && drain_last) begin
        entry_complete[drain_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept_first) begin
      entry_start[tail_base] <= first_page;
      entry_dest[tail_base] <= write_dest;
      entry_class[tail_base] <= write_data[DESC_CLASS_LSB +: 3];
      entry_express[tail_base] <= write_express;
    end
    if (accept_word && write_last) begin
      entry_end[open_index[kind]] <= {word_page, open_offset[kind]};
      entry_bytes[open_index[kind]] <= write_bytes;
      entry_error[open_index[kind]] <= write_error;
    end
  end

  // Classes held in the queue, the open and the departing entries included
  always_comb begin
    queued_classes = 8'd0;
    for (int index = 0; index < ENTRIES; index++) begin
      logic [2:0] place;
      place = 3'(index) - head_index;
      if ({1'b0, place} < entry_count && !entry_dropped[index]) begin
        queued_classes[entry_class[index]] = 1'b1;
      end
    end
  end

  // Head request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xbi_qreq <= 1'b0;
      xbi_qreq_dest <= 4'd0;
      xbi_qreq_class <= 3'd0;
      xbi_qreq_express <= 1'b0;
    end else begin
      xbi_qreq <= reading && !granted && !grant && buffer_count != 3'd0
                  && !(reading_express ? suppress_express : suppress_preempt);
      xbi_qreq_dest <= entry_dest[head_index];
      xbi_qreq_class <= entry_class[head_index];
      xbi_qreq_express <= entry_express[head_index];
    end
  end

  // Read-out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      granted <= 1'b0;
      reading_express <= 1'b0;
      read_started <= 1'b0;
      read_done <= 1'b0;
      read_page <= 4'd0;
      read_offset <= 4'd0;
      tag_valid <= 3'd0;
      tag_first <= 3'd0;
      tag_last <= 3'd0;
    end else begin
      if (read_start) begin
        reading <= 1'b1;
        reading_express <= entry_express[head_index];
        read_started <= 1'b0;
        read_done <= 1'b0;
        read_page <= entry_start[head_index];
        read_offset <= 4'd0;
      end
      if (read_issue) begin
        read_offset <= read_offset + 4'd1;
        if (read_offset == 4'd15 && !read_is_last) begin
          read_page <= follow_next;
        end
        read_started <= 1'b1;
        read_done <= read_is_last;
      end
      if (grant) begin
        granted <= 1'b1;
      end
      if (head_done) begin
        reading <= 1'b0;
        granted <= 1'b0;
      end
      tag_valid <= {tag_valid[1:0], read_issue};
      tag_first <= {tag_first[1:0], !read_started};
      tag_last <= {tag_last[1:0], read_is_last};
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_end <= entry_end[head_index];
    end
  end

  // Read-out buffer
  logic [63:0] buffer_data [BUFFER];
  logic        buffer_first [BUFFER];
  logic        buffer_last [BUFFER];
  logic [2:0]  buffer_read;
  logic [2:0]  buffer_write;
  logic [2:0]  buffer_read_next;
  logic [2:0]  buffer_write_next;
  logic        buffer_push;
  logic        buffer_pop;

  assign buffer_read_next = buffer_read == 3'(BUFFER - 1) ? 3'd0 : buffer_read + 3'd1;
  assign buffer_write_next = buffer_write == 3'(BUFFER - 1) ? 3'd0 : buffer_write + 3'd1;

  assign buffer_push = tag_valid[2];
  assign buffer_pop = readout_take && readout_valid;
  assign head_done = buffer_pop && readout_last;

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      buffer_data[buffer_write] <= sram_rdata;
      buffer_first[buffer_write] <= tag_first[2];
      buffer_last[buffer_write] <= tag_last[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_read <= 3'd0;
      buffer_write <= 3'd0;
      buffer_count <= 3'd0;
    end else begin
      if (buffer_pop) begin
        buffer_read <= buffer_read_next;
      end
      if (buffer_push) begin
        buffer_write <= buffer_write_next;
      end
      buffer_count <= buffer_count + 3'(buffer_push) - 3'(buffer_pop);
    end
  end

  // The read pointer never passes the last entry, but a read beyond it would be undefined, so it
  // gives zeros. Synthesis and the check of the netlist against the RTL then agree in every state.
  always_comb begin
    readout_valid = granted && buffer_count != 3'd0;
    readout_express = reading_express;
    readout_first = 1'b0;
    readout_last = 1'b0;
    readout_data = '0;
    if (buffer_read < 3'(BUFFER)) begin
      readout_first = buffer_first[buffer_read];
      readout_last = buffer_last[buffer_read];
      readout_data = buffer_data[buffer_read];
    end
    readout_bytes = readout_last ? entry_bytes[head_index] : 3'd7;
    readout_error = readout_last && entry_error[head_index];
    readout_data[DESC_QUEUED] = readout_data[DESC_QUEUED] || readout_first;
  end

  assign readout_active = granted;

endmodule
