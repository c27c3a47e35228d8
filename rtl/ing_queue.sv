// Ingress queue for frames that cannot be forwarded yet, one 256-word FIFO in SRAM.
// Each frame is stored as its descriptor and data words, with its boundaries and
// destinations in a flop FIFO of eight entries. Writes take the SRAM whenever they come and
// reads use the other cycles. The complete head frame is requested on the crossbar and read
// out after its grant through a small buffer that covers the SRAM latency.
// Frames are kept whole, so an express frame that arrives while a preemptable frame is being
// written rolls that frame back, and the preemptable frame is dropped.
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
  output logic        preempt_rollback,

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
  localparam int BUFFER = 4;
  localparam logic [8:0] ENTRY_FREE_WORDS = 9'd64;

  // Frame boundaries
  logic [7:0] entry_start [ENTRIES];
  logic [7:0] entry_end [ENTRIES];
  logic [2:0] entry_bytes [ENTRIES];
  logic       entry_error [ENTRIES];
  logic [3:0] entry_dest [ENTRIES];
  logic [2:0] entry_class [ENTRIES];
  logic       entry_express [ENTRIES];
  logic       entry_complete [ENTRIES];
  logic [2:0] head_index;
  logic [2:0] tail_index;
  logic [3:0] entry_count;

  // Write side
  logic [7:0] write_pointer;
  logic [8:0] used;
  logic       open_valid;
  logic       open_express;
  logic [8:0] open_words;
  logic [2:0] open_index;

  logic       rollback;
  logic [7:0] pointer_base;
  logic [8:0] used_base;
  logic [3:0] count_base;
  logic [2:0] tail_base;
  logic       accept_first;
  logic       accept_word;
  logic       sram_write;
  logic       head_done;

  assign open_index = tail_index - 3'd1;
  assign rollback = open_valid && write_valid
                    && (write_first || (open_express == write_express && used == 9'd256));
  assign pointer_base = rollback ? entry_start[open_index] : write_pointer;
  assign used_base = rollback ? used - open_words : used;
  assign count_base = rollback ? entry_count - 4'd1 : entry_count;
  assign tail_base = rollback ? open_index : tail_index;

  // Room for a new frame, with and without a roll-back, from registers alone
  logic room_now;
  logic room_after_rollback;

  assign room_now = used <= 9'd256 - ENTRY_FREE_WORDS && entry_count < 4'(ENTRIES);
  assign room_after_rollback = used - open_words <= 9'd256 - ENTRY_FREE_WORDS;
  assign accept_first = write_valid && write_first && (rollback ? room_after_rollback : room_now);
  assign accept_word = write_valid && !write_first && open_valid && open_express == write_express
                       && used != 9'd256;
  assign sram_write = accept_first || accept_word;
  assign write_reject = write_valid && !accept_first && !accept_word;
  assign preempt_rollback = rollback && write_first && write_express && !open_express;

  // Read side
  logic       reading;
  logic       reading_express;
  logic       read_started;
  logic       read_done;
  logic [7:0] read_pointer;
  logic       read_issue;
  logic       read_is_last;
  logic [2:0] tag_valid;
  logic [2:0] tag_first;
  logic [2:0] tag_last;
  logic [2:0] buffer_count;
  logic [2:0] occupancy;
  logic       grant;

  assign read_is_last = read_pointer == entry_end[head_index];
  assign occupancy = buffer_count + 3'(tag_valid[0]) + 3'(tag_valid[1]) + 3'(tag_valid[2]);
  assign read_issue = reading && !read_done && !write_valid && occupancy < 3'(BUFFER);
  assign grant = xbi_qgrant && !reading && entry_count != 4'd0 && entry_complete[head_index];

  logic [63:0] sram_rdata;

  sram_256x64 u_queue_ram (
    .clk(clk),
    .enable(sram_write || read_issue),
    .write(sram_write),
    .addr(sram_write ? (accept_first ? pointer_base : write_pointer) : read_pointer),
    .wdata(write_data),
    .rdata(sram_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      used <= 9'd0;
      open_valid <= 1'b0;
      open_express <= 1'b0;
      open_words <= 9'd0;
      tail_index <= 3'd0;
      head_index <= 3'd0;
      entry_count <= 4'd0;
      queue_frame <= 1'b0;
      queue_drop <= 1'b0;
    end else begin
      assert (!(accept_first && accept_word));
      assert (!(grant && head_done));
      queue_frame <= accept_word && write_last;
      queue_drop <= rollback || (write_valid && write_first && !accept_first);

      if (rollback) begin
        open_valid <= 1'b0;
        write_pointer <= pointer_base;
        tail_index <= tail_base;
      end
      if (accept_first) begin
        open_valid <= 1'b1;
        open_express <= write_express;
        open_words <= 9'd1;
        write_pointer <= pointer_base + 8'd1;
        tail_index <= tail_base + 3'd1;
      end
      if (accept_word) begin
        open_words <= open_words + 9'd1;
        write_pointer <= write_pointer + 8'd1;
        if (write_last) begin
          open_valid <= 1'b0;
        end
      end

      used <= used_base + 9'(sram_write) - 9'(read_issue);
      entry_count <= count_base + 4'(accept_first) - 4'(head_done);
      if (head_done) begin
        head_index <= head_index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < ENTRIES; index++) begin
        entry_complete[index] <= 1'b0;
      end
    end else begin
      if (accept_first) begin
        entry_complete[tail_base] <= 1'b0;
      end
      if (accept_word && write_last) begin
        entry_complete[open_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept_first) begin
      entry_start[tail_base] <= pointer_base;
      entry_dest[tail_base] <= write_dest;
      entry_class[tail_base] <= write_data[DESC_CLASS_LSB +: 3];
      entry_express[tail_base] <= write_express;
    end
    if (accept_word && write_last) begin
      entry_end[open_index] <= write_pointer;
      entry_bytes[open_index] <= write_bytes;
      entry_error[open_index] <= write_error;
    end
  end

  // Classes held in the queue, the open and the departing entry included
  always_comb begin
    queued_classes = 8'd0;
    for (int index = 0; index < ENTRIES; index++) begin
      logic [2:0] place;
      place = 3'(index) - head_index;
      if ({1'b0, place} < entry_count) begin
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
      xbi_qreq <= entry_count != 4'd0 && entry_complete[head_index] && !reading && !grant
                  && !(entry_express[head_index] ? suppress_express : suppress_preempt);
      xbi_qreq_dest <= entry_dest[head_index];
      xbi_qreq_class <= entry_class[head_index];
      xbi_qreq_express <= entry_express[head_index];
    end
  end

  // Read-out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      reading_express <= 1'b0;
      read_started <= 1'b0;
      read_done <= 1'b0;
      read_pointer <= 8'd0;
      tag_valid <= 3'd0;
      tag_first <= 3'd0;
      tag_last <= 3'd0;
    end else begin
      if (grant) begin
        reading <= 1'b1;
        reading_express <= entry_express[head_index];
        read_started <= 1'b0;
        read_done <= 1'b0;
        read_pointer <= entry_start[head_index];
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 8'd1;
        read_started <= 1'b1;
        read_done <= read_is_last;
      end
      if (head_done) begin
        reading <= 1'b0;
      end
      tag_valid <= {tag_valid[1:0], read_issue};
      tag_first <= {tag_first[1:0], !read_started};
      tag_last <= {tag_last[1:0], read_is_last};
    end
  end

  // Read-out buffer
  logic [63:0] buffer_data [BUFFER];
  logic        buffer_first [BUFFER];
  logic        buffer_last [BUFFER];
  logic [1:0]  buffer_read;
  logic [1:0]  buffer_write;
  logic        buffer_push;
  logic        buffer_pop;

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
      buffer_read <= 2'd0;
      buffer_write <= 2'd0;
      buffer_count <= 3'd0;
    end else begin
      buffer_read <= buffer_read + 2'(buffer_pop);
      buffer_write <= buffer_write + 2'(buffer_push);
      buffer_count <= buffer_count + 3'(buffer_push) - 3'(buffer_pop);
    end
  end

  always_comb begin
    readout_valid = buffer_count != 3'd0;
    readout_express = reading_express;
    readout_first = buffer_first[buffer_read];
    readout_last = buffer_last[buffer_read];
    readout_bytes = readout_last ? entry_bytes[head_index] : 3'd7;
    readout_error = readout_last && entry_error[head_index];
    readout_data = buffer_data[buffer_read];
    readout_data[DESC_QUEUED] = buffer_data[buffer_read][DESC_QUEUED] || readout_first;
  end

  assign readout_active = reading;

endmodule
