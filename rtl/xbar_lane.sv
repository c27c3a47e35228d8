// Lane register from one input to one output, with its data flops clocked only for words it takes
module xbar_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [63:0] bus_data,
  input  logic [7:0]  bus_ctrl,
  input  logic        connect_express,
  input  logic        connect_preempt,
  input  logic        active_express,
  input  logic        active_preempt,
  output logic [63:0] lane_data,
  output logic [7:0]  lane_ctrl
);

  import tsn_pkg::*;

  logic       connected;
  logic       active;
  logic       take;
  logic       data_clock;
  logic       valid;
  logic [6:0] word_ctrl;

  // A descriptor is taken only into a granted connection, so one that waits for its own decision
  // never joins a frame of its kind already under way.
  assign connected = bus_ctrl[CTRL_EXPRESS] ? connect_express : connect_preempt;
  assign active = bus_ctrl[CTRL_EXPRESS] ? active_express : active_preempt;
  assign take = bus_ctrl[CTRL_VALID] && connected && (bus_ctrl[CTRL_FIRST] ? !active : active);

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(take),
    .test_mode(test_mode),
    .gclk(data_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) valid <= 1'b0;
    else valid <= take;
  end

  always_ff @(posedge data_clock) begin
    lane_data <= bus_data;
    word_ctrl <= bus_ctrl[7:1];
  end

  assign lane_ctrl = {word_ctrl, valid};

endmodule
