// Write queue of one egress bank and its port arbitration. The bank serves the
// transmit read when there is one and otherwise the oldest write, but we force a
// write through when a word would otherwise wait more than three cycles or the
// queue would overflow. Every word is therefore in its bank four cycles after it arrived.
// Entries keep their place and carry their position in the queue, so an arriving word
// is stored without waiting for the read arbitration.
module eg_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   write_valid,
  input  logic [2:0]   write_maybe,
  input  logic [23:0]  write_row,
  input  logic [191:0] write_data,
  input  logic         read_valid,
  input  logic [7:0]   read_row,
  output logic         force_write,
  output logic         ram_enable,
  output logic         ram_write,
  output logic [7:0]   ram_addr,
  output logic [63:0]  ram_wdata
);

  logic [2:0]       queue_valid;
  logic [2:0][1:0]  queue_age;
  logic [2:0][1:0]  queue_place;
  logic [2:0][7:0]  queue_row;
  logic [2:0][63:0] queue_data;

  logic [1:0]       occupancy;
  logic [1:0]       arrivals;
  logic [1:0]       arrivals_most;
  logic [2:0]       oldest;
  logic [2:0]       entry_free;
  logic [2:0][1:0]  free_rank;
  logic [2:0][1:0]  lane_rank;
  logic [2:0][2:0]  take;
  logic [2:0]       entry_taken;
  logic [2:0][1:0]  taken_rank;
  logic             write_now;
  logic             write_queued;
  logic             write_direct;
  logic [7:0]       write_row_now;
  logic [63:0]      write_data_now;
  logic             late;

  assign occupancy = {1'b0, queue_valid[0]} + {1'b0, queue_valid[1]} + {1'b0, queue_valid[2]};
  assign arrivals = {1'b0, write_valid[0]} + {1'b0, write_valid[1]} + {1'b0, write_valid[2]};
  assign arrivals_most = {1'b0, write_maybe[0]} + {1'b0, write_maybe[1]} + {1'b0, write_maybe[2]};

  always_comb begin
    for (int entry = 0; entry < 3; entry++) begin
      oldest[entry] = queue_valid[entry] && queue_place[entry] == 2'd0;
    end
  end

  // Entries for this cycle's words
  // The oldest word leaves its entry whenever the queue writes it, so an arrival may take that entry.
  always_comb begin
    for (int entry = 0; entry < 3; entry++) begin
      entry_free[entry] = !queue_valid[entry] || (write_queued && oldest[entry]);
    end
    free_rank[0] = 2'd0;
    free_rank[1] = {1'b0, entry_free[0]};
    free_rank[2] = {1'b0, entry_free[0]} + {1'b0, entry_free[1]};
    lane_rank[0] = 2'd0;
    lane_rank[1] = {1'b0, write_valid[0]};
    lane_rank[2] = {1'b0, write_valid[0]} + {1'b0, write_valid[1]};
    for (int entry = 0; entry < 3; entry++) begin
      for (int lane = 0; lane < 3; lane++) begin
        take[entry][lane] = entry_free[entry] && write_valid[lane] && lane_rank[lane] == free_rank[entry];
      end
      entry_taken[entry] = take[entry] != 3'd0;
      taken_rank[entry] = free_rank[entry];
    end
  end

  // Oldest word, from the queue or else the first arrival
  always_comb begin
    write_row_now = write_row[23:16];
    write_data_now = write_data[191:128];
    if (occupancy != 2'd0) begin
      write_row_now = 8'd0;
      write_data_now = 64'd0;
      for (int entry = 0; entry < 3; entry++) begin
        if (oldest[entry]) begin
          write_row_now = write_row_now | queue_row[entry];
          write_data_now = write_data_now | queue_data[entry];
        end
      end
    end else if (write_valid[0]) begin
      write_row_now = write_row[7:0];
      write_data_now = write_data[63:0];
    end else if (write_valid[1]) begin
      write_row_now = write_row[15:8];
      write_data_now = write_data[127:64];
    end
  end

  // Write deadlines
  // The word in place i needs i + 1 writes before its age passes 3. Room is judged by the words
  // that may arrive, which are known early and never fewer than those that do.
  always_comb begin
    late = ({1'b0, occupancy} + {1'b0, arrivals_most}) >= 3'd4;
    for (int entry = 0; entry < 3; entry++) begin
      if (queue_valid[entry] && {1'b0, queue_age[entry]} + {1'b0, queue_place[entry]} >= 3'd3) begin
        late = 1'b1;
      end
    end
  end

  assign force_write = late;
  assign write_now = !read_valid && (occupancy != 2'd0 || arrivals != 2'd0);
  assign write_queued = write_now && occupancy != 2'd0;
  assign write_direct = write_now && occupancy == 2'd0;

  assign ram_enable = read_valid || write_now;
  assign ram_write = write_now;
  assign ram_addr = read_valid ? read_row : write_row_now;
  assign ram_wdata = write_data_now;

  // Queue update
  // A word written straight from its lane is stored as well, but its entry is not kept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 3'b000;
      queue_age <= '0;
      queue_place <= '0;
    end else begin
      assert ({1'b0, occupancy} + {1'b0, arrivals} - {2'b00, write_now} <= 3'd3);
      for (int lane = 0; lane < 3; lane++) begin
        assert (!write_valid[lane] || take[0][lane] || take[1][lane] || take[2][lane]);
      end
      assert (!(read_valid && late));
      for (int entry = 0; entry < 3; entry++) begin
        if (entry_taken[entry]) begin
          queue_valid[entry] <= !(write_direct && taken_rank[entry] == 2'd0);
          queue_age[entry] <= 2'd1;
          queue_place[entry] <= occupancy - {1'b0, write_queued} + taken_rank[entry] - {1'b0, write_direct};
        end else if (queue_valid[entry]) begin
          queue_valid[entry] <= !(write_queued && oldest[entry]);
          queue_age[entry] <= queue_age[entry] + 2'd1;
          queue_place[entry] <= queue_place[entry] - {1'b0, write_queued};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      for (int lane = 0; lane < 3; lane++) begin
        if (take[entry][lane]) begin
          queue_row[entry] <= write_row[8*lane +: 8];
          queue_data[entry] <= write_data[64*lane +: 64];
        end
      end
    end
  end

endmodule
