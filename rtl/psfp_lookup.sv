// Stream lookup front end: request arbiter, displacement table and SRAM index.
// A round robin picks one request per cycle straight from the ports' sid_req_*, and the displacement
// entry of its group selects the candidate hash and the XOR value, so the table index reaches the SRAM
// wrappers' input registers in the same cycle. sid_req_valid is a one-cycle pulse, so a request that
// loses the round robin waits in a pending flag while its fields stay in the partition's register.
module psfp_lookup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic [3:0]   request_valid,
  input  logic [27:0]  request_group,
  input  logic [127:0] request_hash,

  input  logic         init_busy,

  input  logic         displacement_write,
  input  logic [6:0]   displacement_index,
  input  logic [9:0]   displacement_wdata,
  output logic [9:0]   displacement_rdata,
  output logic         displacement_free,

  output logic         lookup_go,
  output logic [7:0]   lookup_index,

  output logic         stage1_valid,
  output logic [7:0]   stage1_index,
  output logic         stage2_valid,
  output logic [1:0]   stage2_port,
  output logic [7:0]   stage2_index,
  output logic         stage3_valid,
  output logic [1:0]   stage3_port,
  output logic [7:0]   stage3_index,
  output logic         stage3_miss
);

  logic [1:0] pointer;
  logic [3:0] pending;
  logic [3:0] eligible;
  logic [1:0] grant_port;
  logic [3:0] grant;
  logic [3:0] ahead [4];
  logic [9:0] displacement [128];
  logic [6:0] group;
  logic [31:0] hash;
  logic [9:0] entry;

  logic [1:0] stage1_port;
  logic       stage1_miss;
  logic       stage2_miss;

  assign eligible = request_valid | pending;
  assign lookup_go = |eligible;

  // Round robin from the port after the last grant. The order comes from the pointer alone, so the
  // late requests meet it in one gate.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      for (int other = 0; other < 4; other++) begin
        ahead[port][other] = 2'(other - pointer) < 2'(port - pointer);
      end
      grant[port] = eligible[port] && (eligible & ahead[port]) == 4'd0;
    end
  end

  assign grant_port = {grant[3] || grant[2], grant[3] || grant[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= 2'd0;
      pending <= 4'd0;
    end else begin
      if (lookup_go) pointer <= grant_port + 2'd1;
      pending <= eligible & ~grant;
    end
  end

  // Displacement entry and index, with the grant as a one-hot select
  always_comb begin
    group = lookup_go ? 7'd0 : displacement_index;
    hash = 32'd0;
    for (int port = 0; port < 4; port++) begin
      group |= grant[port] ? request_group[7*port +: 7] : 7'd0;
      hash |= grant[port] ? request_hash[32*port +: 32] : 32'd0;
    end
  end

  assign entry = displacement[group];
  assign lookup_index = hash[8*entry[9:8] +: 8] ^ entry[7:0];

  assign displacement_rdata = entry;
  assign displacement_free = !lookup_go;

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

  // Lookup pipeline alongside the SRAM access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= lookup_go;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_port <= grant_port;
    stage1_index <= lookup_index;
    stage1_miss <= init_busy;
    stage2_port <= stage1_port;
    stage2_index <= stage1_index;
    stage2_miss <= stage1_miss;
    stage3_port <= stage2_port;
    stage3_index <= stage2_index;
    stage3_miss <= stage2_miss;
  end

endmodule
