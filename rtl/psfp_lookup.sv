// Stream lookup front end: port registers, request arbiter and the lookup pipeline.
// Each port's request is taken into a port register of its own in the cycle it arrives, with the table
// index already formed from that port's own displacement read and with every request field that the
// later stages use. In the next cycle the arbiter grants one valid port register, the one with the least
// slack against the lag of its port's run, and its index goes to the SRAMs' late address inputs, so the
// macros latch it at the end of the grant cycle.
module psfp_lookup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic [3:0]   request_valid,
  input  logic [27:0]  request_group,
  input  logic [127:0] request_hash,
  input  logic [251:0] request_key,
  input  logic [11:0]  request_class,
  input  logic [3:0]   request_express,
  input  logic [3:0]   request_queued,
  input  logic [3:0]   request_open,
  input  logic [3:0]   end_valid,

  input  logic         init_write,

  input  logic         displacement_write,
  input  logic [6:0]   displacement_index,
  input  logic [9:0]   displacement_wdata,
  output logic [9:0]   displacement_rdata,
  output logic         displacement_free,

  output logic         lookup_go,
  output logic [7:0]   lookup_index,
  output logic         lookup_next,

  output logic         stage2_valid,
  output logic [1:0]   stage2_port,
  output logic [7:0]   stage2_index,
  output logic [62:0]  stage2_key,
  output logic [2:0]   stage2_class,
  output logic         stage2_express,
  output logic         stage2_queued,
  output logic         stage2_open,
  output logic         stage3_valid,
  output logic [1:0]   stage3_port,
  output logic [7:0]   stage3_index,
  output logic         stage3_miss
);

  logic [9:0]  displacement [128];
  logic [6:0]  group [4];
  logic [9:0]  entry [4];
  logic [31:0] hash [4];
  logic [7:0]  index [4];

  logic [3:0]  held;
  logic [7:0]  held_index [4];
  logic [62:0] held_key [4];
  logic [2:0]  held_class [4];
  logic [3:0]  held_express;
  logic [3:0]  held_queued;
  logic [3:0]  held_open;

  logic [1:0]  pointer;
  logic [3:0]  ahead [4];
  logic [3:0]  grant;
  logic [1:0]  grant_port;
  logic        stage2_miss;

  // Lookup order by slack
  logic [2:0]        open_frames [4];
  logic [1:0]        age [4];
  logic [1:0]        tolerance [4];
  logic [1:0]        tolerance_granted [4];
  logic [1:0]        tolerance_next [4];
  logic [1:0]        age_held [4];
  logic signed [3:0] slack_fresh [4];
  logic signed [3:0] slack_held [4];
  logic [1:0]        pointer_next;
  logic [3:0]        order [4][4];

  // Displacement read and index, one read port per port. Software reads through port 1's read port in
  // a cycle without a port 1 request. Port 1 stands next to the centre, so its shorter wire from the
  // partition pays for the extra select on the group.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      group[port] = request_group[7*port +: 7];
      hash[port] = request_hash[32*port +: 32];
    end
    if (!request_valid[1]) group[1] = displacement_index;
    for (int port = 0; port < 4; port++) begin
      entry[port] = displacement[group[port]];
      index[port] = hash[port][8*entry[port][9:8] +: 8] ^ entry[port][7:0];
    end
  end

  assign displacement_rdata = entry[1];
  assign displacement_free = !request_valid[1];

  // Displacement table, one gated row per entry. The row clocks also run while the reset is low,
  // because the synchronized reset can be low from power-up and then never has a falling edge.
  for (genvar row = 0; row < 128; row++) begin : g_row
    logic row_clock;
    logic [9:0] row_value;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(!rst_n || (displacement_write && displacement_index == row)),
      .test_mode(test_mode),
      .gclk(row_clock)
    );

    always_ff @(posedge row_clock or negedge rst_n) begin
      if (!rst_n) row_value <= 10'd0;
      else row_value <= displacement_wdata;
    end

    assign displacement[row] = row_value;
  end

  // Arbiter
  // The order of the port registers is registered, so the valid bits meet it in one gate.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      grant[port] = held[port] && (held & ahead[port]) == 4'd0;
    end
  end

  assign grant_port = {grant[3] || grant[2], grant[3] || grant[1]};
  assign lookup_go = |held;

  always_comb begin
    lookup_index = 8'd0;
    for (int port = 0; port < 4; port++) lookup_index |= grant[port] ? held_index[port] : 8'd0;
  end

  // A lookup is granted in the next cycle when a request arrives or a port register stays valid. The
  // register granted now does not count, so a lone lookup holds the other SRAM accesses off for one
  // cycle only.
  assign lookup_next = |(request_valid | (held & ~grant));

  // Port registers. A request that arrives in its register's grant cycle is loaded, because the
  // granted fields have already moved on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= 2'd0;
      held <= 4'd0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        assert (!(request_valid[port] && held[port] && !grant[port]));
        assert (!(held[port] && !grant[port] && age[port] == 2'd3));
      end
      if (lookup_go) pointer <= grant_port + 2'd1;
      held <= request_valid | (held & ~grant);
    end
  end

  // Lag behind a waited lookup
  // A cut-through frame whose lookup waited starts that much later at its output, and every later
  // frame of a back-to-back run keeps that lag, because the output cannot send faster than the line.
  // We remember the longest wait of each port's run as its tolerance and grant the port register
  // with the least slack first, so a later lookup of the run waits no longer than the lag it already
  // has. A run starts with a request while none of the port's frames is still open (no sid_end yet).
  // Both slacks of every port are formed from registers, and the request bits only select among the
  // four precomputed orders of each pair, to keep the late request wires off the comparisons.
  always_comb begin
    pointer_next = lookup_go ? grant_port + 2'd1 : pointer;
    for (int port = 0; port < 4; port++) begin
      tolerance_granted[port] = (grant[port] && age[port] > tolerance[port]) ? age[port] : tolerance[port];
      tolerance_next[port] = (request_valid[port] && open_frames[port] == 3'd0) ? 2'd0 : tolerance_granted[port];
      age_held[port] = age[port] + 2'(age[port] != 2'd3);
      slack_fresh[port] = (open_frames[port] == 3'd0) ? 4'sd0 : $signed({2'b00, tolerance_granted[port]});
      slack_held[port] = $signed({2'b00, tolerance[port]}) - $signed({2'b00, age_held[port]});
    end
    for (int port = 0; port < 4; port++) begin
      for (int other = 0; other < 4; other++) begin
        logic rotation;
        rotation = 2'(other - pointer_next) < 2'(port - pointer_next);
        for (int pair = 0; pair < 4; pair++) begin
          logic signed [3:0] slack_port;
          logic signed [3:0] slack_other;
          logic [1:0] age_port;
          logic [1:0] age_other;
          slack_port = pair[0] ? slack_fresh[port] : slack_held[port];
          age_port = pair[0] ? 2'd0 : age_held[port];
          slack_other = pair[1] ? slack_fresh[other] : slack_held[other];
          age_other = pair[1] ? 2'd0 : age_held[other];
          order[port][other][pair] = other != port
                                     && (slack_other < slack_port
                                         || (slack_other == slack_port
                                             && (age_other > age_port || (age_other == age_port && rotation))));
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int port = 0; port < 4; port++) begin
        open_frames[port] <= 3'd0;
        age[port] <= 2'd0;
        tolerance[port] <= 2'd0;
        ahead[port] <= 4'd0;
      end
    end else begin
      for (int port = 0; port < 4; port++) begin
        logic [2:0] opened;
        opened = open_frames[port] + 3'(request_valid[port] && open_frames[port] != 3'd7);
        open_frames[port] <= opened - 3'(end_valid[port] && opened != 3'd0);
        age[port] <= request_valid[port] ? 2'd0 : age_held[port];
        tolerance[port] <= tolerance_next[port];
        // Least slack first, then the older request, then round robin from the port after the last grant
        for (int other = 0; other < 4; other++) begin
          ahead[port][other] <= order[port][other][{request_valid[other], request_valid[port]}];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (request_valid[port]) begin
        held_index[port] <= index[port];
        held_key[port] <= request_key[63*port +: 63];
        held_class[port] <= request_class[3*port +: 3];
        held_express[port] <= request_express[port];
        held_queued[port] <= request_queued[port];
        held_open[port] <= request_open[port];
      end
    end
  end

  // Lookup pipeline behind the SRAM access. A lookup granted while the initialisation still writes
  // the tables gets no SRAM access and is a miss.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage2_valid <= lookup_go;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_port <= grant_port;
    stage2_index <= lookup_index;
    stage2_miss <= init_write;
    stage2_key <= held_key[grant_port];
    stage2_class <= held_class[grant_port];
    stage2_express <= held_express[grant_port];
    stage2_queued <= held_queued[grant_port];
    stage2_open <= held_open[grant_port];
    stage3_port <= stage2_port;
    stage3_index <= stage2_index;
    stage3_miss <= stage2_miss;
  end

endmodule
