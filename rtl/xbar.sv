// Crossbar at the top: allocator and the twelve lane registers
module xbar #(
  parameter int TRAFFIC_CLASSES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic [63:0]  port0_xbi_data,
  input  logic [7:0]   port0_xbi_ctrl,
  input  logic         port0_xbi_qreq,
  input  logic [3:0]   port0_xbi_qreq_dest,
  input  logic [2:0]   port0_xbi_qreq_class,
  input  logic         port0_xbi_qreq_express,
  output logic         port0_xbi_qgrant,
  output logic [191:0] port0_xbo_data,
  output logic [23:0]  port0_xbo_ctrl,
  input  logic [7:0]   port0_xbo_credit,
  input  logic [7:0]   port0_xbo_credit_near,
  output logic         port0_sid_rsp_valid,
  output logic [1:0]   port0_sid_rsp_action,
  output logic [3:0]   port0_sid_rsp_dest,
  output logic [7:0]   port0_sid_rsp_stream,
  output logic         port0_sid_rsp_hit,
  output logic         port0_sid_rsp_metered,
  output logic [10:0]  port0_sid_rsp_max_sdu,

  input  logic [63:0]  port1_xbi_data,
  input  logic [7:0]   port1_xbi_ctrl,
  input  logic         port1_xbi_qreq,
  input  logic [3:0]   port1_xbi_qreq_dest,
  input  logic [2:0]   port1_xbi_qreq_class,
  input  logic         port1_xbi_qreq_express,
  output logic         port1_xbi_qgrant,
  output logic [191:0] port1_xbo_data,
  output logic [23:0]  port1_xbo_ctrl,
  input  logic [7:0]   port1_xbo_credit,
  input  logic [7:0]   port1_xbo_credit_near,
  output logic         port1_sid_rsp_valid,
  output logic [1:0]   port1_sid_rsp_action,
  output logic [3:0]   port1_sid_rsp_dest,
  output logic [7:0]   port1_sid_rsp_stream,
  output logic         port1_sid_rsp_hit,
  output logic         port1_sid_rsp_metered,
  output logic [10:0]  port1_sid_rsp_max_sdu,

  input  logic [63:0]  port2_xbi_data,
  input  logic [7:0]   port2_xbi_ctrl,
  input  logic         port2_xbi_qreq,
  input  logic [3:0]   port2_xbi_qreq_dest,
  input  logic [2:0]   port2_xbi_qreq_class,
  input  logic         port2_xbi_qreq_express,
  output logic         port2_xbi_qgrant,
  output logic [191:0] port2_xbo_data,
  output logic [23:0]  port2_xbo_ctrl,
  input  logic [7:0]   port2_xbo_credit,
  input  logic [7:0]   port2_xbo_credit_near,
  output logic         port2_sid_rsp_valid,
  output logic [1:0]   port2_sid_rsp_action,
  output logic [3:0]   port2_sid_rsp_dest,
  output logic [7:0]   port2_sid_rsp_stream,
  output logic         port2_sid_rsp_hit,
  output logic         port2_sid_rsp_metered,
  output logic [10:0]  port2_sid_rsp_max_sdu,

  input  logic [63:0]  port3_xbi_data,
  input  logic [7:0]   port3_xbi_ctrl,
  input  logic         port3_xbi_qreq,
  input  logic [3:0]   port3_xbi_qreq_dest,
  input  logic [2:0]   port3_xbi_qreq_class,
  input  logic         port3_xbi_qreq_express,
  output logic         port3_xbi_qgrant,
  output logic [191:0] port3_xbo_data,
  output logic [23:0]  port3_xbo_ctrl,
  input  logic [7:0]   port3_xbo_credit,
  input  logic [7:0]   port3_xbo_credit_near,
  output logic         port3_sid_rsp_valid,
  output logic [1:0]   port3_sid_rsp_action,
  output logic [3:0]   port3_sid_rsp_dest,
  output logic [7:0]   port3_sid_rsp_stream,
  output logic         port3_sid_rsp_hit,
  output logic         port3_sid_rsp_metered,
  output logic [10:0]  port3_sid_rsp_max_sdu,

  input  logic         psfp_decision_valid,
  input  logic [1:0]   psfp_decision_port,
  input  logic         psfp_decision_express,
  input  logic [2:0]   psfp_decision_class,
  input  logic [3:0]   psfp_decision_dest,
  input  logic [7:0]   psfp_decision_stream,
  input  logic         psfp_decision_hit,
  input  logic         psfp_decision_metered,
  input  logic [10:0]  psfp_decision_max_sdu,
  input  logic         psfp_decision_queued,
  input  logic         psfp_decision_open
);

  logic [255:0] bus_data;
  logic [31:0]  bus_ctrl;
  logic [15:0]  connection_express;
  logic [15:0]  connection_preempt;
  logic [3:0]   active_express;
  logic [3:0]   active_preempt;
  logic [3:0]   queue_grant;
  logic [3:0]   response_valid;
  logic [7:0]   response_action;
  logic [15:0]  response_dest;
  logic [31:0]  response_stream;
  logic [3:0]   response_hit;
  logic [3:0]   response_metered;
  logic [43:0]  response_max_sdu;
  logic [191:0] lane_data [4];
  logic [23:0]  lane_ctrl [4];

  assign bus_data = {port3_xbi_data, port2_xbi_data, port1_xbi_data, port0_xbi_data};
  assign bus_ctrl = {port3_xbi_ctrl, port2_xbi_ctrl, port1_xbi_ctrl, port0_xbi_ctrl};

  xbar_alloc #(
    .TRAFFIC_CLASSES(TRAFFIC_CLASSES)
  ) u_alloc (
    .clk(clk),
    .rst_n(rst_n),
    .decision_valid(psfp_decision_valid),
    .decision_port(psfp_decision_port),
    .decision_express(psfp_decision_express),
    .decision_class(psfp_decision_class),
    .decision_dest(psfp_decision_dest),
    .decision_stream(psfp_decision_stream),
    .decision_hit(psfp_decision_hit),
    .decision_metered(psfp_decision_metered),
    .decision_max_sdu(psfp_decision_max_sdu),
    .decision_queued(psfp_decision_queued),
    .decision_open(psfp_decision_open),
    .queue_request({port3_xbi_qreq, port2_xbi_qreq, port1_xbi_qreq, port0_xbi_qreq}),
    .queue_dest({port3_xbi_qreq_dest, port2_xbi_qreq_dest, port1_xbi_qreq_dest, port0_xbi_qreq_dest}),
    .queue_class({port3_xbi_qreq_class, port2_xbi_qreq_class, port1_xbi_qreq_class, port0_xbi_qreq_class}),
    .queue_express({port3_xbi_qreq_express, port2_xbi_qreq_express, port1_xbi_qreq_express, port0_xbi_qreq_express}),
    .queue_grant(queue_grant),
    .credit({port3_xbo_credit, port2_xbo_credit, port1_xbo_credit, port0_xbo_credit}),
    .credit_near({port3_xbo_credit_near, port2_xbo_credit_near, port1_xbo_credit_near, port0_xbo_credit_near}),
    .bus_ctrl(bus_ctrl),
    .connection_express(connection_express),
    .connection_preempt(connection_preempt),
    .active_express(active_express),
    .active_preempt(active_preempt),
    .response_valid(response_valid),
    .response_action(response_action),
    .response_dest(response_dest),
    .response_stream(response_stream),
    .response_hit(response_hit),
    .response_metered(response_metered),
    .response_max_sdu(response_max_sdu)
  );

  // Lane l of output j comes from input (j + l + 1) mod 4
  for (genvar output_port = 0; output_port < 4; output_port++) begin : g_output
    for (genvar lane = 0; lane < 3; lane++) begin : g_lane
      localparam int INPUT_PORT = (output_port + lane + 1) % 4;

      xbar_lane u_lane (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .bus_data(bus_data[64*INPUT_PORT +: 64]),
        .bus_ctrl(bus_ctrl[8*INPUT_PORT +: 8]),
        .connect_express(connection_express[4*INPUT_PORT + output_port]),
        .connect_preempt(connection_preempt[4*INPUT_PORT + output_port]),
        .active_express(active_express[INPUT_PORT]),
        .active_preempt(active_preempt[INPUT_PORT]),
        .lane_data(lane_data[output_port][64*lane +: 64]),
        .lane_ctrl(lane_ctrl[output_port][8*lane +: 8])
      );
    end
  end

  assign port0_xbi_qgrant = queue_grant[0];
  assign port0_xbo_data = lane_data[0];
  assign port0_xbo_ctrl = lane_ctrl[0];
  assign port0_sid_rsp_valid = response_valid[0];
  assign port0_sid_rsp_action = response_action[1:0];
  assign port0_sid_rsp_dest = response_dest[3:0];
  assign port0_sid_rsp_stream = response_stream[7:0];
  assign port0_sid_rsp_hit = response_hit[0];
  assign port0_sid_rsp_metered = response_metered[0];
  assign port0_sid_rsp_max_sdu = response_max_sdu[10:0];

  assign port1_xbi_qgrant = queue_grant[1];
  assign port1_xbo_data = lane_data[1];
  assign port1_xbo_ctrl = lane_ctrl[1];
  assign port1_sid_rsp_valid = response_valid[1];
  assign port1_sid_rsp_action = response_action[3:2];
  assign port1_sid_rsp_dest = response_dest[7:4];
  assign port1_sid_rsp_stream = response_stream[15:8];
  assign port1_sid_rsp_hit = response_hit[1];
  assign port1_sid_rsp_metered = response_metered[1];
  assign port1_sid_rsp_max_sdu = response_max_sdu[21:11];

  assign port2_xbi_qgrant = queue_grant[2];
  assign port2_xbo_data = lane_data[2];
  assign port2_xbo_ctrl = lane_ctrl[2];
  assign port2_sid_rsp_valid = response_valid[2];
  assign port2_sid_rsp_action = response_action[5:4];
  assign port2_sid_rsp_dest = response_dest[11:8];
  assign port2_sid_rsp_stream = response_stream[23:16];
  assign port2_sid_rsp_hit = response_hit[2];
  assign port2_sid_rsp_metered = response_metered[2];
  assign port2_sid_rsp_max_sdu = response_max_sdu[32:22];

  assign port3_xbi_qgrant = queue_grant[3];
  assign port3_xbo_data = lane_data[3];
  assign port3_xbo_ctrl = lane_ctrl[3];
  assign port3_sid_rsp_valid = response_valid[3];
  assign port3_sid_rsp_action = response_action[7:6];
  assign port3_sid_rsp_dest = response_dest[15:12];
  assign port3_sid_rsp_stream = response_stream[31:24];
  assign port3_sid_rsp_hit = response_hit[3];
  assign port3_sid_rsp_metered = response_metered[3];
  assign port3_sid_rsp_max_sdu = response_max_sdu[43:33];

endmodule
