// Stream identification, filtering and metering at the top
module psfp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [27:0] ptp_cycles,

  input  logic        port0_sid_req_valid,
  input  logic [62:0] port0_sid_req_key,
  input  logic [6:0]  port0_sid_req_group,
  input  logic [31:0] port0_sid_req_hash,
  input  logic [2:0]  port0_sid_req_class,
  input  logic        port0_sid_req_express,
  input  logic        port0_sid_req_queued,
  input  logic        port0_sid_req_open,
  input  logic        port0_sid_end_valid,
  input  logic [7:0]  port0_sid_end_stream,
  input  logic [10:0] port0_sid_end_length,
  input  logic        port0_sid_end_debit,
  input  logic        port0_sid_end_express,
  input  logic        port0_sid_end_metered,

  input  logic        port1_sid_req_valid,
  input  logic [62:0] port1_sid_req_key,
  input  logic [6:0]  port1_sid_req_group,
  input  logic [31:0] port1_sid_req_hash,
  input  logic [2:0]  port1_sid_req_class,
  input  logic        port1_sid_req_express,
  input  logic        port1_sid_req_queued,
  input  logic        port1_sid_req_open,
  input  logic        port1_sid_end_valid,
  input  logic [7:0]  port1_sid_end_stream,
  input  logic [10:0] port1_sid_end_length,
  input  logic        port1_sid_end_debit,
  input  logic        port1_sid_end_express,
  input  logic        port1_sid_end_metered,

  input  logic        port2_sid_req_valid,
  input  logic [62:0] port2_sid_req_key,
  input  logic [6:0]  port2_sid_req_group,
  input  logic [31:0] port2_sid_req_hash,
  input  logic [2:0]  port2_sid_req_class,
  input  logic        port2_sid_req_express,
  input  logic        port2_sid_req_queued,
  input  logic        port2_sid_req_open,
  input  logic        port2_sid_end_valid,
  input  logic [7:0]  port2_sid_end_stream,
  input  logic [10:0] port2_sid_end_length,
  input  logic        port2_sid_end_debit,
  input  logic        port2_sid_end_express,
  input  logic        port2_sid_end_metered,

  input  logic        port3_sid_req_valid,
  input  logic [62:0] port3_sid_req_key,
  input  logic [6:0]  port3_sid_req_group,
  input  logic [31:0] port3_sid_req_hash,
  input  logic [2:0]  port3_sid_req_class,
  input  logic        port3_sid_req_express,
  input  logic        port3_sid_req_queued,
  input  logic        port3_sid_req_open,
  input  logic        port3_sid_end_valid,
  input  logic [7:0]  port3_sid_end_stream,
  input  logic [10:0] port3_sid_end_length,
  input  logic        port3_sid_end_debit,
  input  logic        port3_sid_end_express,
  input  logic        port3_sid_end_metered,

  input  logic        psfp_cfg_req,
  input  logic        psfp_cfg_write,
  input  logic [6:0]  psfp_cfg_addr,
  input  logic [31:0] psfp_cfg_wdata,
  output logic        psfp_cfg_ack,
  output logic        psfp_cfg_err,
  output logic [31:0] psfp_cfg_rdata,
  output logic        psfp_init_busy,
  output logic        psfp_drop_event,

  output logic        psfp_decision_valid,
  output logic [1:0]  psfp_decision_port,
  output logic        psfp_decision_express,
  output logic [2:0]  psfp_decision_class,
  output logic [3:0]  psfp_decision_dest,
  output logic [7:0]  psfp_decision_stream,
  output logic        psfp_decision_hit,
  output logic        psfp_decision_metered,
  output logic [10:0] psfp_decision_max_sdu,
  output logic        psfp_decision_queued,
  output logic        psfp_decision_open
);

  logic [15:0] default_mask;
  logic [3:0]  counter_select;
  logic [31:0] counter_value;

  logic        init_write;
  logic        lookup_go;
  logic [7:0]  lookup_index;
  logic        lookup_next;
  logic        stage2_valid;
  logic [1:0]  stage2_port;
  logic [7:0]  stage2_index;
  logic [62:0] stage2_key;
  logic [2:0]  stage2_class;
  logic        stage2_express;
  logic        stage2_queued;
  logic        stage2_open;
  logic        stage3_valid;
  logic [1:0]  stage3_port;
  logic [7:0]  stage3_index;
  logic        stage3_miss;

  logic        displacement_write;
  logic [6:0]  displacement_index;
  logic [9:0]  displacement_wdata;
  logic [9:0]  displacement_rdata;
  logic        displacement_free;

  logic        commit_request;
  logic [7:0]  commit_index;
  logic [31:0] commit_value;
  logic        commit_grant;
  logic        software_request;
  logic [7:0]  software_index;
  logic [31:0] software_value;
  logic        software_accept;
  logic        software_done;
  logic        sweep_request;
  logic [7:0]  sweep_index;
  logic        sweep_grant;
  logic        meter_write_valid;
  logic [7:0]  meter_write_index;
  logic [31:0] meter_write_value;

  logic [63:0] sid_rdata;
  logic [63:0] filter_rdata;
  logic [31:0] meter_rdata;
  logic [31:0] lookup_tat;

  logic        allocate_valid;
  logic        allocate_express;
  logic [23:0] allocate_increment;

  psfp_lookup u_lookup (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .request_valid({port3_sid_req_valid, port2_sid_req_valid, port1_sid_req_valid, port0_sid_req_valid}),
    .request_group({port3_sid_req_group, port2_sid_req_group, port1_sid_req_group, port0_sid_req_group}),
    .request_hash({port3_sid_req_hash, port2_sid_req_hash, port1_sid_req_hash, port0_sid_req_hash}),
    .request_key({port3_sid_req_key, port2_sid_req_key, port1_sid_req_key, port0_sid_req_key}),
    .request_class({port3_sid_req_class, port2_sid_req_class, port1_sid_req_class, port0_sid_req_class}),
    .request_express({port3_sid_req_express, port2_sid_req_express, port1_sid_req_express, port0_sid_req_express}),
    .request_queued({port3_sid_req_queued, port2_sid_req_queued, port1_sid_req_queued, port0_sid_req_queued}),
    .request_open({port3_sid_req_open, port2_sid_req_open, port1_sid_req_open, port0_sid_req_open}),
    .end_valid({port3_sid_end_valid, port2_sid_end_valid, port1_sid_end_valid, port0_sid_end_valid}),
    .init_write(init_write),
    .displacement_write(displacement_write),
    .displacement_index(displacement_index),
    .displacement_wdata(displacement_wdata),
    .displacement_rdata(displacement_rdata),
    .displacement_free(displacement_free),
    .lookup_go(lookup_go),
    .lookup_index(lookup_index),
    .lookup_next(lookup_next),
    .stage2_valid(stage2_valid),
    .stage2_port(stage2_port),
    .stage2_index(stage2_index),
    .stage2_key(stage2_key),
    .stage2_class(stage2_class),
    .stage2_express(stage2_express),
    .stage2_queued(stage2_queued),
    .stage2_open(stage2_open),
    .stage3_valid(stage3_valid),
    .stage3_port(stage3_port),
    .stage3_index(stage3_index),
    .stage3_miss(stage3_miss)
  );

  psfp_tables u_tables (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_req(psfp_cfg_req),
    .cfg_write(psfp_cfg_write),
    .cfg_addr(psfp_cfg_addr),
    .cfg_wdata(psfp_cfg_wdata),
    .cfg_ack(psfp_cfg_ack),
    .cfg_err(psfp_cfg_err),
    .cfg_rdata(psfp_cfg_rdata),
    .init_busy(psfp_init_busy),
    .init_write(init_write),
    .default_mask(default_mask),
    .counter_select(counter_select),
    .counter_value(counter_value),
    .lookup_go(lookup_go),
    .lookup_index(lookup_index),
    .lookup_next(lookup_next),
    .displacement_write(displacement_write),
    .displacement_index(displacement_index),
    .displacement_wdata(displacement_wdata),
    .displacement_rdata(displacement_rdata),
    .displacement_free(displacement_free),
    .commit_request(commit_request),
    .commit_index(commit_index),
    .commit_value(commit_value),
    .commit_grant(commit_grant),
    .software_request(software_request),
    .software_index(software_index),
    .software_value(software_value),
    .software_accept(software_accept),
    .software_done(software_done),
    .sweep_request(sweep_request),
    .sweep_index(sweep_index),
    .sweep_grant(sweep_grant),
    .meter_write_valid(meter_write_valid),
    .meter_write_index(meter_write_index),
    .meter_write_value(meter_write_value),
    .sid_rdata(sid_rdata),
    .filter_rdata(filter_rdata),
    .meter_rdata(meter_rdata)
  );

  // A lookup takes a meter entry when its decision is metered, because the frame's end reports that
  // bit and an end without it is ignored. The match is the decision's own, on a copy of the key.
  logic [62:0] stage3_key;

  always_ff @(posedge clk) begin
    stage3_key <= stage2_key;
  end

  assign allocate_valid = stage3_valid && !stage3_miss && sid_rdata[63] && sid_rdata[62:0] == stage3_key
                       && filter_rdata[5];

  // The meter's first stage is the SRAM access, which is now the grant cycle itself
  psfp_meter u_meter (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .init_busy(psfp_init_busy),
    .now_cycles(ptp_cycles),
    .stage1_valid(lookup_go),
    .stage1_index(lookup_index),
    .stage2_valid(stage2_valid),
    .stage2_index(stage2_index),
    .meter_rdata(meter_rdata),
    .lookup_tat(lookup_tat),
    .allocate_valid(allocate_valid),
    .allocate_port(stage3_port),
    .allocate_express(allocate_express),
    .allocate_index(stage3_index),
    .allocate_increment(allocate_increment),
    .end_valid({port3_sid_end_valid, port2_sid_end_valid, port1_sid_end_valid, port0_sid_end_valid}),
    .end_stream({port3_sid_end_stream, port2_sid_end_stream, port1_sid_end_stream, port0_sid_end_stream}),
    .end_length({port3_sid_end_length, port2_sid_end_length, port1_sid_end_length, port0_sid_end_length}),
    .end_debit({port3_sid_end_debit, port2_sid_end_debit, port1_sid_end_debit, port0_sid_end_debit}),
    .end_express({port3_sid_end_express, port2_sid_end_express, port1_sid_end_express, port0_sid_end_express}),
    .end_metered({port3_sid_end_metered, port2_sid_end_metered, port1_sid_end_metered, port0_sid_end_metered}),
    .meter_write_valid(meter_write_valid),
    .meter_write_index(meter_write_index),
    .meter_write_value(meter_write_value),
    .commit_request(commit_request),
    .commit_index(commit_index),
    .commit_value(commit_value),
    .commit_grant(commit_grant),
    .software_request(software_request),
    .software_index(software_index),
    .software_value(software_value),
    .software_accept(software_accept),
    .software_done(software_done),
    .sweep_request(sweep_request),
    .sweep_index(sweep_index),
    .sweep_grant(sweep_grant)
  );

  // The request fields travel with the lookup from its port register, so every port's slice of the
  // decision's request inputs is the same stage register
  psfp_decide u_decide (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .now_cycles(ptp_cycles),
    .request_key({4{stage2_key}}),
    .request_class({4{stage2_class}}),
    .request_express({4{stage2_express}}),
    .default_mask(default_mask),
    .stage2_port(stage2_port),
    .stage3_valid(stage3_valid),
    .stage3_port(stage3_port),
    .stage3_index(stage3_index),
    .stage3_miss(stage3_miss),
    .sid_rdata(sid_rdata),
    .filter_rdata(filter_rdata),
    .lookup_tat(lookup_tat),
    .allocate_express(allocate_express),
    .allocate_increment(allocate_increment),
    .decision_valid(psfp_decision_valid),
    .decision_port(psfp_decision_port),
    .decision_express(psfp_decision_express),
    .decision_class(psfp_decision_class),
    .decision_dest(psfp_decision_dest),
    .decision_stream(psfp_decision_stream),
    .decision_hit(psfp_decision_hit),
    .decision_metered(psfp_decision_metered),
    .decision_max_sdu(psfp_decision_max_sdu),
    .drop_event(psfp_drop_event),
    .counter_select(counter_select),
    .counter_value(counter_value)
  );

  // Ordering flags of the request, carried from the port register like its class and beside the
  // decision register
  logic stage3_queued;
  logic stage3_open;

  always_ff @(posedge clk) begin
    stage3_queued <= stage2_queued;
    stage3_open <= stage2_open;
    psfp_decision_queued <= stage3_queued;
    psfp_decision_open <= stage3_open;
  end

endmodule
