// Crossbar allocator.
// A lookup decision is granted when all its destinations have credit for its class and no grant in
// the last GRANT_SPACING cycles and its input has no connection of its kind; queue requests take the
// remaining outputs under the same rules, one a cycle in round robin. A connection is a destination
// mask per input and kind, set by a grant and cleared after the last word of that kind.
module xbar_alloc #(
  parameter int TRAFFIC_CLASSES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        decision_valid,
  input  logic [1:0]  decision_port,
  input  logic        decision_express,
  input  logic [2:0]  decision_class,
  input  logic [3:0]  decision_dest,
  input  logic [7:0]  decision_stream,
  input  logic        decision_hit,
  input  logic        decision_metered,
  input  logic [10:0] decision_max_sdu,

  input  logic [3:0]  queue_request,
  input  logic [15:0] queue_dest,
  input  logic [11:0] queue_class,
  input  logic [3:0]  queue_express,
  output logic [3:0]  queue_grant,

  input  logic [31:0] credit,
  input  logic [31:0] bus_ctrl,

  output logic [15:0] connection_express,
  output logic [15:0] connection_preempt,

  output logic [3:0]  response_valid,
  output logic [1:0]  response_action,
  output logic [3:0]  response_dest,
  output logic [7:0]  response_stream,
  output logic        response_hit,
  output logic        response_metered,
  output logic [10:0] response_max_sdu
);

  import tsn_pkg::*;

  logic [TRAFFIC_CLASSES-1:0] credit_q [4];
  logic [7:0] class_credit [4];
  logic [2:0] spacing [4];
  logic [3:0] output_free;
  logic [3:0] last_express;
  logic [3:0] last_preempt;
  logic [3:0] busy_express;
  logic [3:0] busy_preempt;

  logic [3:0] decision_mask;
  logic [3:0] decision_ready;
  logic       decision_forward;
  logic [1:0] decision_action;
  logic [3:0] forward_mask;

  logic [3:0] queue_mask [4];
  logic [3:0] queue_eligible;
  logic [1:0] queue_pointer;
  logic [3:0] queue_rotated;
  logic [1:0] queue_offset;
  logic [1:0] queue_port;
  logic       queue_go;

  // Registered credit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int port = 0; port < 4; port++) credit_q[port] <= '0;
    end else begin
      for (int port = 0; port < 4; port++) credit_q[port] <= credit[8*port +: TRAFFIC_CLASSES];
    end
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      class_credit[port] = 8'(credit_q[port]);
      output_free[port] = spacing[port] == 3'd0;
      last_express[port] = bus_ctrl[8*port + CTRL_VALID] && bus_ctrl[8*port + CTRL_LAST] && bus_ctrl[8*port + CTRL_EXPRESS];
      last_preempt[port] = bus_ctrl[8*port + CTRL_VALID] && bus_ctrl[8*port + CTRL_LAST] && !bus_ctrl[8*port + CTRL_EXPRESS];
      // A connection whose last word passes in this cycle no longer holds its input.
      busy_express[port] = connection_express[4*port +: 4] != 4'd0 && !last_express[port];
      busy_preempt[port] = connection_preempt[4*port +: 4] != 4'd0 && !last_preempt[port];
    end
  end

  // Lookup decision
  always_comb begin
    decision_mask = decision_dest;
    for (int port = 0; port < 4; port++) begin
      decision_ready[port] = class_credit[port][decision_class] && output_free[port];
    end
    decision_forward = decision_valid && decision_mask != 4'd0 && (decision_ready | ~decision_mask) == 4'hF
                    && !(decision_express ? busy_express[decision_port] : busy_preempt[decision_port]);
    if (decision_mask == 4'd0) decision_action = ACTION_DROP;
    else if (decision_forward) decision_action = ACTION_FORWARD;
    else decision_action = ACTION_QUEUE;
    forward_mask = decision_forward ? decision_mask : 4'd0;
  end

  // Queue requests on what the decision left
  always_comb begin
    for (int input_port = 0; input_port < 4; input_port++) begin
      logic [3:0] ready;
      logic       express;
      logic       same_frame_kind;
      express = queue_express[input_port];
      queue_mask[input_port] = queue_dest[4*input_port +: 4] & ~(4'b0001 << input_port);
      for (int port = 0; port < 4; port++) begin
        ready[port] = class_credit[port][queue_class[3*input_port +: 3]] && output_free[port] && !forward_mask[port];
      end
      same_frame_kind = decision_forward && decision_port == 2'(input_port) && decision_express == express;
      queue_eligible[input_port] = queue_request[input_port] && (ready | ~queue_mask[input_port]) == 4'hF
                                && !(express ? busy_express[input_port] : busy_preempt[input_port])
                                && !same_frame_kind;
    end
  end

  assign queue_rotated = (queue_eligible >> queue_pointer) | (queue_eligible << (3'd4 - {1'b0, queue_pointer}));
  assign queue_go = |queue_eligible;

  always_comb begin
    queue_offset = 2'd0;
    if (queue_rotated[0]) queue_offset = 2'd0;
    else if (queue_rotated[1]) queue_offset = 2'd1;
    else if (queue_rotated[2]) queue_offset = 2'd2;
    else if (queue_rotated[3]) queue_offset = 2'd3;
  end

  assign queue_port = queue_pointer + queue_offset;

  // Grants, spacing and connections
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_pointer <= 2'd0;
      queue_grant <= 4'd0;
      for (int port = 0; port < 4; port++) spacing[port] <= 3'd0;
      connection_express <= 16'd0;
      connection_preempt <= 16'd0;
      response_valid <= 4'd0;
    end else begin
      queue_grant <= 4'd0;
      if (queue_go) begin
        queue_pointer <= queue_port + 2'd1;
        queue_grant[queue_port] <= 1'b1;
      end

      for (int port = 0; port < 4; port++) begin
        logic granted;
        granted = forward_mask[port] || (queue_go && queue_mask[queue_port][port]);
        if (granted) spacing[port] <= 3'(GRANT_SPACING - 1);
        else if (spacing[port] != 3'd0) spacing[port] <= spacing[port] - 3'd1;
      end

      for (int input_port = 0; input_port < 4; input_port++) begin
        if (decision_forward && decision_port == 2'(input_port) && decision_express)
          connection_express[4*input_port +: 4] <= decision_mask;
        else if (queue_go && queue_port == 2'(input_port) && queue_express[input_port])
          connection_express[4*input_port +: 4] <= queue_mask[input_port];
        else if (last_express[input_port])
          connection_express[4*input_port +: 4] <= 4'd0;

        if (decision_forward && decision_port == 2'(input_port) && !decision_express)
          connection_preempt[4*input_port +: 4] <= decision_mask;
        else if (queue_go && queue_port == 2'(input_port) && !queue_express[input_port])
          connection_preempt[4*input_port +: 4] <= queue_mask[input_port];
        else if (last_preempt[input_port])
          connection_preempt[4*input_port +: 4] <= 4'd0;
      end

      response_valid <= 4'd0;
      if (decision_valid) response_valid[decision_port] <= 1'b1;
    end
  end

  // Response fields, shared by the four ports
  always_ff @(posedge clk) begin
    response_action <= decision_action;
    response_dest <= decision_mask;
    response_stream <= decision_stream;
    response_hit <= decision_hit;
    response_metered <= decision_metered;
    response_max_sdu <= decision_max_sdu;
  end

endmodule
