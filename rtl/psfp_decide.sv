// Match, filter and meter verdict of one lookup, into the decision register, and the per-port
// lookup counters. A dropped frame leaves with an empty destination mask, so the allocator answers
// it with drop.
module psfp_decide (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [27:0]  now_cycles,

  input  logic [251:0] request_key,
  input  logic [11:0]  request_class,
  input  logic [3:0]   request_express,
  input  logic [15:0]  default_mask,

  input  logic [1:0]   stage2_port,
  input  logic         stage3_valid,
  input  logic [1:0]   stage3_port,
  input  logic [7:0]   stage3_index,
  input  logic         stage3_miss,

  input  logic [63:0]  sid_rdata,
  input  logic [63:0]  filter_rdata,
  input  logic [31:0]  lookup_tat,

  output logic         allocate_express,
  output logic [23:0]  allocate_increment,

  output logic         decision_valid,
  output logic [1:0]   decision_port,
  output logic         decision_express,
  output logic [2:0]   decision_class,
  output logic [3:0]   decision_dest,
  output logic [7:0]   decision_stream,
  output logic         decision_hit,
  output logic         decision_metered,
  output logic [10:0]  decision_max_sdu,
  output logic         drop_event,

  input  logic [3:0]   counter_select,
  output logic [31:0]  counter_value
);

  logic [62:0] stage3_key;
  logic [2:0]  stage3_class;
  logic        stage3_express;
  logic        hit;
  logic [3:0]  own;
  logic [3:0]  dest;
  logic        drop_entry;
  logic        metered;
  logic [31:0] margin;
  logic        conforming;
  logic        filter_drop;
  logic        meter_drop;
  logic        decision_filter_drop;
  logic        decision_meter_drop;
  logic        decision_miss;

  logic [31:0] counter [16];
  logic [3:0]  counter_event;
  logic [31:0] counter_next [4];

  // Request fields of the lookup, taken from the partition's register while the SRAMs are read
  always_ff @(posedge clk) begin
    stage3_key <= request_key[63*stage2_port +: 63];
    stage3_class <= request_class[3*stage2_port +: 3];
    stage3_express <= request_express[stage2_port];
  end

  // Match and filter
  assign hit = !stage3_miss && sid_rdata[63] && sid_rdata[62:0] == stage3_key;
  assign own = 4'b0001 << stage3_port;
  assign dest = (hit ? filter_rdata[3:0] : default_mask[4*stage3_port +: 4]) & ~own;
  assign drop_entry = hit && filter_rdata[4];
  assign metered = hit && filter_rdata[5];

  // Conforming when t + tolerance * 256 - TAT is zero or more
  assign margin = {now_cycles, 4'd0} + {8'd0, filter_rdata[56:41], 8'd0} - lookup_tat;
  assign conforming = !margin[31];

  assign filter_drop = drop_entry || dest == 4'd0;
  assign meter_drop = metered && !conforming && !filter_drop;

  assign allocate_express = stage3_express;
  assign allocate_increment = filter_rdata[40:17];

  // Decision register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      decision_valid <= stage3_valid;
      drop_event <= stage3_valid && (filter_drop || meter_drop);
    end
  end

  always_ff @(posedge clk) begin
    decision_port <= stage3_port;
    decision_express <= stage3_express;
    decision_class <= stage3_class;
    decision_dest <= (filter_drop || meter_drop) ? 4'd0 : dest;
    decision_stream <= stage3_index;
    decision_hit <= hit;
    decision_metered <= metered;
    decision_max_sdu <= hit ? filter_rdata[16:6] : 11'd0;
    decision_miss <= !hit;
    decision_filter_drop <= filter_drop;
    decision_meter_drop <= meter_drop;
  end

  // Counters, one incrementer per kind
  assign counter_event = {decision_meter_drop, decision_filter_drop, decision_miss, 1'b1};

  always_comb begin
    for (int kind = 0; kind < 4; kind++) counter_next[kind] = counter[4*decision_port + kind] + 32'd1;
  end

  // The counter clocks also run while the reset is low, because the synchronized reset can be low
  // from power-up and then never has a falling edge.
  for (genvar number = 0; number < 16; number++) begin : g_counter
    logic counter_clock;
    logic [31:0] count;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(!rst_n || (decision_valid && decision_port == 2'(number / 4) && counter_event[number % 4])),
      .test_mode(test_mode),
      .gclk(counter_clock)
    );

    always_ff @(posedge counter_clock or negedge rst_n) begin
      if (!rst_n) count <= 32'd0;
      else count <= counter_next[number % 4];
    end

    assign counter[number] = count;
  end

  assign counter_value = counter[counter_select];

endmodule
