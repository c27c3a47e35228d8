// Write queue of one egress bank and its port arbitration. The bank serves the
// transmit read when there is one and otherwise the oldest write, but we force a
// write through when a word would otherwise wait more than three cycles or the
// queue would overflow. Every word is therefore in its bank four cycles after it arrived.
module eg_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   write_valid,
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
  logic [2:0][7:0]  queue_row;
  logic [2:0][63:0] queue_data;

  logic [1:0]       occupancy;
  logic [1:0]       arrivals;
  logic [1:0][2:0]  position;
  logic             write_now;
  logic [7:0]       write_row_now;
  logic [63:0]      write_data_now;
  logic [2:0]       slot_valid;
  logic [2:0][1:0]  slot_age;
  logic [2:0][7:0]  slot_row;
  logic [2:0][63:0] slot_data;
  logic             late;

  assign occupancy = {1'b0, queue_valid[0]} + {1'b0, queue_valid[1]} + {1'b0, queue_valid[2]};
  assign arrivals = {1'b0, write_valid[0]} + {1'b0, write_valid[1]} + {1'b0, write_valid[2]};

  // Arrival places, in lane order
  assign position[0] = {1'b0, occupancy};
  assign position[1] = {1'b0, occupancy} + {2'b00, write_valid[0]};

  // Oldest word
  always_comb begin
    if (queue_valid[0]) begin
      write_row_now = queue_row[0];
      write_data_now = queue_data[0];
    end else if (write_valid[0]) begin
      write_row_now = write_row[7:0];
      write_data_now = write_data[63:0];
    end else if (write_valid[1]) begin
      write_row_now = write_row[15:8];
      write_data_now = write_data[127:64];
    end else begin
      write_row_now = write_row[23:16];
      write_data_now = write_data[191:128];
    end
  end

  // Next queue contents
  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      logic [2:0] place;
      place = 3'(slot) + {2'b00, write_now};
      slot_valid[slot] = place < {1'b0, occupancy} + {1'b0, arrivals};
      if (place < {1'b0, occupancy}) begin
        if (place == 3'd0) begin
          slot_age[slot] = queue_age[0] + 2'd1;
          slot_row[slot] = queue_row[0];
          slot_data[slot] = queue_data[0];
        end else if (place == 3'd1) begin
          slot_age[slot] = queue_age[1] + 2'd1;
          slot_row[slot] = queue_row[1];
          slot_data[slot] = queue_data[1];
        end else begin
          slot_age[slot] = queue_age[2] + 2'd1;
          slot_row[slot] = queue_row[2];
          slot_data[slot] = queue_data[2];
        end
      end else begin
        slot_age[slot] = 2'd1;
        if (write_valid[0] && position[0] == place) begin
          slot_row[slot] = write_row[7:0];
          slot_data[slot] = write_data[63:0];
        end else if (write_valid[1] && position[1] == place) begin
          slot_row[slot] = write_row[15:8];
          slot_data[slot] = write_data[127:64];
        end else begin
          slot_row[slot] = write_row[23:16];
          slot_data[slot] = write_data[191:128];
        end
      end
    end
  end

  // Write deadlines
  // Entry i needs i + 1 writes before its age passes 3.
  always_comb begin
    late = ({1'b0, occupancy} + {1'b0, arrivals}) >= 3'd4;
    for (int slot = 0; slot < 3; slot++) begin
      if (queue_valid[slot] && (32'(queue_age[slot]) + slot >= 3)) begin
        late = 1'b1;
      end
    end
  end

  assign force_write = late;
  assign write_now = !read_valid && (queue_valid[0] || arrivals != 2'd0);

  assign ram_enable = read_valid || write_now;
  assign ram_write = write_now;
  assign ram_addr = read_valid ? read_row : write_row_now;
  assign ram_wdata = write_data_now;

  // Queue update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 3'b000;
      queue_age <= '0;
    end else begin
      assert ({1'b0, occupancy} + {1'b0, arrivals} - {2'b00, write_now} <= 3'd3);
      assert (!(read_valid && late));
      queue_valid <= slot_valid;
      queue_age <= slot_age;
    end
  end

  always_ff @(posedge clk) begin
    queue_row <= slot_row;
    queue_data <= slot_data;
  end

endmodule
