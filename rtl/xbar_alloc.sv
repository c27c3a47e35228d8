// Crossbar allocator.
// A lookup decision is granted when every destination has credit for its class, is free and was
// not taken by an older request in this cycle, and its input has no connection of its kind. An
// output is free again 5 cycles after the descriptor of its last grant has passed, so every grant
// reads a credit that leaves out the frames granted before it, however late their descriptors came.
// A decision refused only for an output or connection waits in its input's slot and is retried for
// RETRY_CYCLES cycles before it is answered queue, ahead of new decisions and of the ingress queue
// requests, which take one free output set a cycle in round robin. A decision whose class has
// frames in its input's queue, or on their way there, is answered queue. A connection is granted
// first and becomes active when its descriptor passes, and it is cleared after the last word.
// A queue grant holds its input's lookups until the read-out's descriptor has passed, because that
// descriptor takes the input's bus in a fixed cycle.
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
  input  logic        decision_queued,
  input  logic        decision_open,

  input  logic [3:0]  queue_request,
  input  logic [15:0] queue_dest,
  input  logic [11:0] queue_class,
  input  logic [3:0]  queue_express,
  output logic [3:0]  queue_grant,

  input  logic [31:0] credit,
  input  logic [31:0] credit_near,
  input  logic [31:0] bus_ctrl,

  output logic [15:0] connection_express,
  output logic [15:0] connection_preempt,
  output logic [3:0]  active_express,
  output logic [3:0]  active_preempt,

  output logic [3:0]  response_valid,
  output logic [7:0]  response_action,
  output logic [15:0] response_dest,
  output logic [31:0] response_stream,
  output logic [3:0]  response_hit,
  output logic [3:0]  response_metered,
  output logic [43:0] response_max_sdu
);

  import tsn_pkg::*;

  // A lookup's descriptor that waits at the head passes in the cycle after its grant, so two such
  // grants to one output stay GRANT_SPACING apart.
  localparam int ARRIVAL_SPACING = GRANT_SPACING - 1;
  localparam int RETRY_CYCLES = 6;

  logic [TRAFFIC_CLASSES-1:0] credit_q [4];
  logic [TRAFFIC_CLASSES-1:0] credit_near_q [4];
  logic [3:0] output_quiet;
  logic [7:0] class_credit [4];
  logic [3:0] spacing [4];
  logic [3:0] admission_pending;
  logic [3:0] descriptor_passed;
  logic [3:0] output_free;
  logic [3:0] first_express;
  logic [3:0] first_preempt;
  logic [3:0] last_express;
  logic [3:0] last_preempt;
  logic [3:0] busy_express;
  logic [3:0] busy_preempt;
  logic [3:0] readout_pending;
  logic [3:0] readout_express;

  // Held decisions, one slot per input
  logic        slot_valid [4];
  logic [2:0]  slot_retries [4];
  logic        slot_express [4];
  logic [2:0]  slot_class [4];
  logic [3:0]  slot_dest [4];
  logic [7:0]  slot_stream [4];
  logic        slot_hit [4];
  logic        slot_metered [4];
  logic [10:0] slot_max_sdu [4];
  logic        slot_open [4];
  logic        slot_behind [4];

  // Last decision of each input and class was queue
  logic [TRAFFIC_CLASSES-1:0] last_queued [4];
  logic [7:0] class_last_queued [4];
  logic [2:0] response_class [4];
  logic       response_open [4];
  logic       decision_behind;
  logic       displaced_queued;

  logic [3:0] slot_ready;
  logic [3:0] slot_credit;
  logic [3:0] slot_overlap [4];
  logic [3:0] decision_overlap;
  logic [3:0] slot_grant;
  logic [3:0] slot_answer;
  logic [1:0] slot_action [4];
  logic [3:0] slot_load;

  logic       decision_displaces;
  logic       decision_grant;
  logic       decision_answer;
  logic [1:0] decision_action;

  logic [3:0] taken;
  logic [3:0] lookup_outputs;
  logic [3:0] lookup_express;
  logic [3:0] lookup_preempt;
  logic [3:0] lookup_mask [4];
  logic [3:0] reserved;

  logic [3:0] queue_mask [4];
  logic [3:0] queue_eligible;
  logic [1:0] queue_pointer;
  logic [3:0] queue_ahead [4];
  logic [3:0] queue_choice;
  logic [1:0] queue_port;
  logic       queue_go;

  // Registered credit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int port = 0; port < 4; port++) credit_q[port] <= '0;
      for (int port = 0; port < 4; port++) credit_near_q[port] <= '0;
    end else begin
      for (int port = 0; port < 4; port++) credit_q[port] <= credit[8*port +: TRAFFIC_CLASSES];
      for (int port = 0; port < 4; port++) credit_near_q[port] <= credit_near[8*port +: TRAFFIC_CLASSES];
    end
  end

  // Output and input state
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      logic word_valid;
      logic word_express;
      output_quiet[port] = 1'b1;
      for (int input_port = 0; input_port < 4; input_port++) begin
        if (connection_express[4*input_port + port] || connection_preempt[4*input_port + port]) output_quiet[port] = 1'b0;
      end
      class_credit[port] = output_quiet[port] ? 8'(credit_near_q[port]) : 8'(credit_q[port]);
      output_free[port] = spacing[port] == 4'd0 && !admission_pending[port];
      word_valid = bus_ctrl[8*port + CTRL_VALID];
      word_express = bus_ctrl[8*port + CTRL_EXPRESS];
      first_express[port] = word_valid && bus_ctrl[8*port + CTRL_FIRST] && word_express;
      first_preempt[port] = word_valid && bus_ctrl[8*port + CTRL_FIRST] && !word_express;
      last_express[port] = word_valid && bus_ctrl[8*port + CTRL_LAST] && word_express && active_express[port];
      last_preempt[port] = word_valid && bus_ctrl[8*port + CTRL_LAST] && !word_express && active_preempt[port];
      // A connection holds its input through the cycle of its last word, so that no grant waits for the
      // bus control, which arrives late from the partition. A queue grant holds both kinds until its
      // read-out's descriptor has passed.
      busy_express[port] = connection_express[4*port +: 4] != 4'd0 || readout_pending[port];
      busy_preempt[port] = connection_preempt[4*port +: 4] != 4'd0 || readout_pending[port];
    end
  end

  // Descriptors taken into the lanes of each output, as the lanes take them
  always_comb begin
    descriptor_passed = 4'd0;
    for (int input_port = 0; input_port < 4; input_port++) begin
      if (first_express[input_port] && !active_express[input_port]) begin
        descriptor_passed = descriptor_passed | connection_express[4*input_port +: 4];
      end
      if (first_preempt[input_port] && !active_preempt[input_port]) begin
        descriptor_passed = descriptor_passed | connection_preempt[4*input_port +: 4];
      end
    end
  end

  // Held decisions first, then the new one, each on the outputs left by those before it. Whether two
  // held decisions share an output depends only on registers, so the chain of grants is one gate a slot.
  always_comb begin
    for (int input_port = 0; input_port < 4; input_port++) begin
      logic [3:0] mask;
      logic       free_ok;
      logic       input_free;
      mask = slot_dest[input_port];
      free_ok = 1'b1;
      for (int port = 0; port < 4; port++) begin
        if (mask[port] && !output_free[port]) free_ok = 1'b0;
      end
      slot_credit[input_port] = 1'b1;
      for (int port = 0; port < 4; port++) begin
        if (mask[port] && !class_credit[port][slot_class[input_port]]) slot_credit[input_port] = 1'b0;
      end
      input_free = !(slot_express[input_port] ? busy_express[input_port] : busy_preempt[input_port]);
      slot_ready[input_port] = slot_valid[input_port] && mask != 4'd0 && slot_credit[input_port] && free_ok && input_free
                            && !slot_behind[input_port];
      for (int other = 0; other < 4; other++) begin
        slot_overlap[input_port][other] = (mask & slot_dest[other]) != 4'd0;
      end
      decision_overlap[input_port] = (mask & decision_dest) != 4'd0;
    end
  end

  always_comb begin
    taken = 4'd0;
    slot_grant = 4'd0;
    lookup_express = 4'd0;
    lookup_preempt = 4'd0;
    for (int input_port = 0; input_port < 4; input_port++) begin
      logic blocked;
      logic last_try;
      blocked = 1'b0;
      for (int other = 0; other < input_port; other++) begin
        if (slot_grant[other] && slot_overlap[input_port][other]) blocked = 1'b1;
      end
      last_try = slot_retries[input_port] == 3'(RETRY_CYCLES - 1)
              || (decision_valid && decision_port == 2'(input_port));
      slot_grant[input_port] = slot_ready[input_port] && !blocked;
      slot_answer[input_port] = slot_valid[input_port]
                             && (slot_dest[input_port] == 4'd0 || slot_grant[input_port] || !slot_credit[input_port]
                                 || slot_behind[input_port] || last_try);
      if (slot_dest[input_port] == 4'd0) slot_action[input_port] = ACTION_DROP;
      else if (slot_grant[input_port]) slot_action[input_port] = ACTION_FORWARD;
      else slot_action[input_port] = ACTION_QUEUE;
      lookup_mask[input_port] = slot_grant[input_port] ? slot_dest[input_port] : 4'd0;
      if (slot_grant[input_port]) begin
        taken = taken | slot_dest[input_port];
        lookup_express[input_port] = slot_express[input_port];
        lookup_preempt[input_port] = !slot_express[input_port];
      end
    end

    // A new decision for an input whose slot is taken waits behind it, so responses stay in order.
    decision_displaces = slot_valid[decision_port];
    begin
      logic credit_ok;
      logic free_ok;
      logic input_free;
      credit_ok = 1'b1;
      free_ok = 1'b1;
      for (int port = 0; port < 4; port++) begin
        if (decision_dest[port] && !class_credit[port][decision_class]) credit_ok = 1'b0;
        if (decision_dest[port] && !output_free[port]) free_ok = 1'b0;
      end
      input_free = !(decision_express ? busy_express[decision_port] : busy_preempt[decision_port]);
      decision_behind = decision_queued || (decision_open && class_last_queued[decision_port][decision_class]);
      decision_grant = decision_valid && !decision_displaces && decision_dest != 4'd0 && credit_ok && free_ok && input_free
                    && !decision_behind && (slot_grant & decision_overlap) == 4'd0;
      decision_answer = decision_valid && !decision_displaces
                     && (decision_dest == 4'd0 || decision_grant || !credit_ok || decision_behind);
      if (decision_dest == 4'd0) decision_action = ACTION_DROP;
      else if (decision_grant) decision_action = ACTION_FORWARD;
      else decision_action = ACTION_QUEUE;
    end
    if (decision_grant) begin
      lookup_mask[decision_port] = decision_dest;
      lookup_express[decision_port] = decision_express;
      lookup_preempt[decision_port] = !decision_express;
    end
    lookup_outputs = taken | (decision_grant ? decision_dest : 4'd0);

    for (int input_port = 0; input_port < 4; input_port++) begin
      slot_load[input_port] = decision_valid && decision_port == 2'(input_port) && !decision_answer;
    end
  end

  // Queue requests stay off every output and input kind that a lookup decision holds
  always_comb begin
    reserved = decision_valid ? decision_dest : 4'd0;
    for (int input_port = 0; input_port < 4; input_port++) begin
      if (slot_valid[input_port]) reserved = reserved | slot_dest[input_port];
    end
    for (int input_port = 0; input_port < 4; input_port++) begin
      logic [3:0] ready;
      logic       express;
      logic       held_kind;
      logic       held_express;
      express = queue_express[input_port];
      queue_mask[input_port] = queue_dest[4*input_port +: 4] & ~(4'b0001 << input_port);
      for (int port = 0; port < 4; port++) begin
        ready[port] = class_credit[port][queue_class[3*input_port +: 3]] && output_free[port] && !reserved[port];
      end
      held_kind = (slot_valid[input_port] && slot_express[input_port] == express)
               || (decision_valid && decision_port == 2'(input_port) && decision_express == express);
      held_express = (slot_valid[input_port] && slot_express[input_port])
                  || (decision_valid && decision_port == 2'(input_port) && decision_express);
      // The read-out's descriptor may hold back a preemptable word on its bus, never an express one
      queue_eligible[input_port] = queue_request[input_port] && queue_mask[input_port] != 4'd0
                                && (ready | ~queue_mask[input_port]) == 4'hF
                                && !(express ? busy_express[input_port] : busy_preempt[input_port])
                                && !held_kind
                                && (express || !(busy_express[input_port] || held_express));
    end
  end

  // Round robin of the queue requests, one-hot, with the order taken from the pointer alone
  always_comb begin
    for (int input_port = 0; input_port < 4; input_port++) begin
      for (int other = 0; other < 4; other++) begin
        queue_ahead[input_port][other] = 2'(other - queue_pointer) < 2'(input_port - queue_pointer);
      end
      queue_choice[input_port] = queue_eligible[input_port] && (queue_eligible & queue_ahead[input_port]) == 4'd0;
    end
  end

  assign queue_go = |queue_eligible;
  assign queue_port = {queue_choice[3] || queue_choice[2], queue_choice[3] || queue_choice[1]};

  // Grants, spacing and connections
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_pointer <= 2'd0;
      queue_grant <= 4'd0;
      for (int port = 0; port < 4; port++) spacing[port] <= 4'd0;
      admission_pending <= 4'd0;
      connection_express <= 16'd0;
      connection_preempt <= 16'd0;
      active_express <= 4'd0;
      active_preempt <= 4'd0;
      readout_pending <= 4'd0;
      readout_express <= 4'd0;
    end else begin
      queue_grant <= queue_choice;
      if (queue_go) queue_pointer <= queue_port + 2'd1;

      for (int port = 0; port < 4; port++) begin
        logic queue_output;
        queue_output = 1'b0;
        for (int input_port = 0; input_port < 4; input_port++) begin
          if (queue_choice[input_port] && queue_mask[input_port][port]) queue_output = 1'b1;
        end
        // A descriptor can only reach an output that waits for it
        assert (!(descriptor_passed[port] && !admission_pending[port]));
        if (queue_output || lookup_outputs[port]) begin
          admission_pending[port] <= 1'b1;
        end else if (descriptor_passed[port]) begin
          admission_pending[port] <= 1'b0;
          spacing[port] <= 4'(ARRIVAL_SPACING - 1);
        end else if (spacing[port] != 4'd0) begin
          spacing[port] <= spacing[port] - 4'd1;
        end
      end

      for (int input_port = 0; input_port < 4; input_port++) begin
        logic queue_here;
        queue_here = queue_choice[input_port];

        if (queue_here) begin
          readout_pending[input_port] <= 1'b1;
          readout_express[input_port] <= queue_express[input_port];
        end else if (readout_express[input_port] ? first_express[input_port] : first_preempt[input_port]) begin
          readout_pending[input_port] <= 1'b0;
        end

        if (lookup_express[input_port]) begin
          connection_express[4*input_port +: 4] <= lookup_mask[input_port];
          active_express[input_port] <= 1'b0;
        end else if (queue_here && queue_express[input_port]) begin
          connection_express[4*input_port +: 4] <= queue_mask[input_port];
          active_express[input_port] <= 1'b0;
        end else if (last_express[input_port]) begin
          connection_express[4*input_port +: 4] <= 4'd0;
          active_express[input_port] <= 1'b0;
        end else if (first_express[input_port] && connection_express[4*input_port +: 4] != 4'd0) begin
          active_express[input_port] <= 1'b1;
        end

        if (lookup_preempt[input_port]) begin
          connection_preempt[4*input_port +: 4] <= lookup_mask[input_port];
          active_preempt[input_port] <= 1'b0;
        end else if (queue_here && !queue_express[input_port]) begin
          connection_preempt[4*input_port +: 4] <= queue_mask[input_port];
          active_preempt[input_port] <= 1'b0;
        end else if (last_preempt[input_port]) begin
          connection_preempt[4*input_port +: 4] <= 4'd0;
          active_preempt[input_port] <= 1'b0;
        end else if (first_preempt[input_port] && connection_preempt[4*input_port +: 4] != 4'd0) begin
          active_preempt[input_port] <= 1'b1;
        end
      end
    end
  end

  // Slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int input_port = 0; input_port < 4; input_port++) begin
        slot_valid[input_port] <= 1'b0;
        slot_retries[input_port] <= 3'd0;
      end
    end else begin
      for (int input_port = 0; input_port < 4; input_port++) begin
        if (slot_load[input_port]) begin
          slot_valid[input_port] <= 1'b1;
          slot_retries[input_port] <= 3'd0;
        end else if (slot_answer[input_port]) begin
          slot_valid[input_port] <= 1'b0;
        end else if (slot_valid[input_port]) begin
          slot_retries[input_port] <= slot_retries[input_port] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int input_port = 0; input_port < 4; input_port++) begin
      if (slot_load[input_port]) begin
        slot_express[input_port] <= decision_express;
        slot_class[input_port] <= decision_class;
        slot_dest[input_port] <= decision_dest;
        slot_stream[input_port] <= decision_stream;
        slot_hit[input_port] <= decision_hit;
        slot_metered[input_port] <= decision_metered;
        slot_max_sdu[input_port] <= decision_max_sdu;
        slot_open[input_port] <= decision_open;
        slot_behind[input_port] <= decision_queued || (decision_open && displaced_queued);
      end
    end
  end

  // A frame of a class with frames in its input's queue, or behind an open lookup of the class that
  // was answered queue, is answered queue too, so the frames of a stream keep their order. The
  // partition flags the first case and the open lookup with the request, and only the allocator
  // knows in time how that lookup was answered. We take the answers from the response registers,
  // which keeps the grant chain free, and pass the newest one around the flop, because a decision
  // can be judged in the cycle after the answer ahead of it. A drop keeps the flop unless nothing of
  // its class was open before it, because a queued frame ahead of the drop may still be on its way.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      class_last_queued[port] = 8'(last_queued[port]);
      if (response_valid[port] && (response_action[2*port +: 2] != ACTION_DROP || !response_open[port])) begin
        class_last_queued[port][response_class[port]] = response_action[2*port +: 2] == ACTION_QUEUE;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int port = 0; port < 4; port++) last_queued[port] <= '0;
    end else begin
      for (int port = 0; port < 4; port++) last_queued[port] <= TRAFFIC_CLASSES'(class_last_queued[port]);
    end
  end

  // A decision that displaces its input's slot is judged against the answer that the slot gets in
  // this cycle. Only the grant of that answer comes late, so it enters here, at the slot's flag.
  always_comb begin
    displaced_queued = class_last_queued[decision_port][decision_class];
    if (slot_valid[decision_port] && slot_class[decision_port] == decision_class) begin
      if (slot_dest[decision_port] != 4'd0) displaced_queued = !slot_grant[decision_port];
      else if (!slot_open[decision_port]) displaced_queued = 1'b0;
    end
  end

  // Responses, one register set per port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 4'd0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        response_valid[port] <= slot_answer[port] || (decision_answer && decision_port == 2'(port));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (slot_answer[port]) begin
        response_action[2*port +: 2] <= slot_action[port];
        response_dest[4*port +: 4] <= slot_dest[port];
        response_stream[8*port +: 8] <= slot_stream[port];
        response_hit[port] <= slot_hit[port];
        response_metered[port] <= slot_metered[port];
        response_max_sdu[11*port +: 11] <= slot_max_sdu[port];
        response_class[port] <= slot_class[port];
        response_open[port] <= slot_open[port];
      end else if (decision_answer && decision_port == 2'(port)) begin
        response_action[2*port +: 2] <= decision_action;
        response_dest[4*port +: 4] <= decision_dest;
        response_stream[8*port +: 8] <= decision_stream;
        response_hit[port] <= decision_hit;
        response_metered[port] <= decision_metered;
        response_max_sdu[11*port +: 11] <= decision_max_sdu;
        response_class[port] <= decision_class;
        response_open[port] <= decision_open;
      end
    end
  end

endmodule
