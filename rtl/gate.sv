// Gate control: runs the operational gate list on the time base (802.1Qbv)
//
// We track the nanoseconds since the current cycle start by adding each
// cycle's step of the time base. The offsets lead the time base by the steps
// that our own input registers cost, so the gate states follow ptp_time through
// two register stages, as before those registers. Up to four entries are read
// ahead from the list SRAM, past the cycle end, to give each gate the time until
// it closes.
// A new list first has its phase computed by gate_phase and then starts at
// its next cycle boundary. After a jump of the time base the gates are held
// closed while the phase of the operational list is computed. The list then
// restarts in mid-cycle and steps through its entries up to the new time
// before the gates are shown again. A change that was pending at the jump is
// taken up again after that. After a swap the new operational half is copied
// into the other half.
module gate #(
  parameter int TRAFFIC_CLASSES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [79:0] ptp_time,
  input  logic        cfg_gate_enable,
  input  logic        cfg_gate_change,
  input  logic [29:0] cfg_gate_base_ns,
  input  logic [31:0] cfg_gate_base_sec,
  input  logic [29:0] cfg_gate_cycle_ns,
  input  logic [7:0]  cfg_gate_length,
  input  logic        list_req,
  input  logic        list_write,
  input  logic [7:0]  list_addr,
  input  logic [31:0] list_wdata,
  output logic        list_ack,
  output logic        list_err,
  output logic [31:0] list_rdata,
  output logic        gate_busy,
  output logic        gate_change_pending,
  output logic        gate_change_done,
  output logic [7:0]  gate_open,
  output logic [87:0] gate_close_ns
);

  localparam logic [31:0] NS_PER_SECOND = 32'd1_000_000_000;
  localparam logic [29:0] RESET_CYCLE_NS = 30'd1_000_000;
  localparam logic [31:0] INIT_ENTRY = 32'hFF00_0000;

  // SRAM read tags
  localparam logic [1:0] READ_FETCH = 2'd0;
  localparam logic [1:0] READ_FIRST = 2'd1;
  localparam logic [1:0] READ_LIST  = 2'd2;
  localparam logic [1:0] READ_COPY  = 2'd3;

  // The time base enters through a register of its own, as every partition input does
  logic [79:0] time_q;
  logic [47:0] time_sec;
  logic [31:0] time_ns;

  always_ff @(posedge clk) begin
    time_q <= ptp_time;
  end

  assign time_sec = time_q[79:32];
  assign time_ns = time_q[31:0];

  // Step of the time base
  //
  // Both differences to the previous time are formed, within its second and across a second
  // boundary, and the check for a jump is registered in two steps. The jump flag then rises
  // when the jump's step reaches the offsets, which add the registered step.

  logic [47:0] previous_sec;
  logic [29:0] previous_ns;
  logic [23:0] previous_upper_plus;
  logic [31:0] minus_previous;
  logic [31:0] minus_previous_wrap;
  logic        same_second;
  logic        next_second;
  logic [16:0] low_same;
  logic [16:0] low_wrap;
  logic [9:0]  delta_same;
  logic [9:0]  delta_wrap;
  logic        far_low_same_q;
  logic        far_low_wrap_q;
  logic        carry_same_q;
  logic        carry_wrap_q;
  logic [1:0]  far_high_same_q;
  logic [1:0]  far_high_wrap_q;
  logic [9:0]  delta;
  logic        same_second_q;
  logic        next_second_q;
  logic        time_step;
  logic [9:0]  step;

  assign same_second = time_sec == previous_sec;
  assign next_second = previous_sec[23:0] == 24'hFFFFFF
                       ? time_sec[23:0] == 24'd0 && time_sec[47:24] == previous_upper_plus
                       : time_sec[23:0] == previous_sec[23:0] + 24'd1 && time_sec[47:24] == previous_sec[47:24];
  // The difference in two halves; its upper half is formed for either carry from the lower one
  assign low_same = {1'b0, time_ns[15:0]} + {1'b0, minus_previous[15:0]};
  assign low_wrap = {1'b0, time_ns[15:0]} + {1'b0, minus_previous_wrap[15:0]};
  assign delta_same = low_same[9:0];
  assign delta_wrap = low_wrap[9:0];
  assign delta = same_second ? delta_same : delta_wrap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_sec <= '0;
      previous_ns <= '0;
      previous_upper_plus <= 24'd1;
      minus_previous <= '0;
      minus_previous_wrap <= NS_PER_SECOND;
      same_second_q <= 1'b1;
      next_second_q <= 1'b0;
      far_low_same_q <= 1'b0;
      far_low_wrap_q <= 1'b0;
      carry_same_q <= 1'b0;
      carry_wrap_q <= 1'b0;
      far_high_same_q <= '0;
      far_high_wrap_q <= '0;
      time_step <= 1'b0;
      step <= '0;
    end else begin
      step <= delta;
      previous_sec <= time_sec;
      previous_ns <= time_ns[29:0];
      previous_upper_plus <= time_sec[47:24] + 24'd1;
      minus_previous <= -time_ns;
      minus_previous_wrap <= NS_PER_SECOND - time_ns;
      same_second_q <= same_second;
      next_second_q <= next_second;
      far_low_same_q <= low_same[15:10] != 6'd0;
      far_low_wrap_q <= low_wrap[15:10] != 6'd0;
      carry_same_q <= low_same[16];
      carry_wrap_q <= low_wrap[16];
      far_high_same_q[0] <= time_ns[31:16] + minus_previous[31:16] != 16'd0;
      far_high_same_q[1] <= time_ns[31:16] + minus_previous[31:16] + 16'd1 != 16'd0;
      far_high_wrap_q[0] <= time_ns[31:16] + minus_previous_wrap[31:16] != 16'd0;
      far_high_wrap_q[1] <= time_ns[31:16] + minus_previous_wrap[31:16] + 16'd1 != 16'd0;
      // A step of 1 us or more, or backwards, is a jump of the time base
      time_step <= !(same_second_q || next_second_q)
                   || (same_second_q ? far_low_same_q || far_high_same_q[carry_same_q]
                                     : far_low_wrap_q || far_high_wrap_q[carry_wrap_q]);
    end
  end

  // Operational and pending lists

  logic        op_half;
  logic [29:0] op_cycle;
  logic [7:0]  op_length;
  logic [31:0] op_base_sec;
  logic [29:0] op_base_ns;
  logic [7:0]  first_gates;
  logic [30:0] first_end;
  logic [30:0] first_end_plus_cycle;

  logic        pend_active;
  logic        pend_swap;
  logic [29:0] pend_cycle;
  logic [7:0]  pend_length;
  logic [31:0] pend_base_sec;
  logic [29:0] pend_base_ns;
  logic        change_waiting;
  logic        phase_ready;
  logic        base_reached;
  logic        first_requested;
  logic        first_loaded;
  logic        first_ready;
  logic [7:0]  pend_first_gates;
  logic [23:0] pend_first_interval;
  logic [30:0] pend_first_end;
  logic [30:0] pend_first_end_plus_cycle;

  logic        aligned;
  logic        realign;
  logic        seek;
  logic        hold_closed;
  logic        init_active;
  logic [7:0]  init_index;
  logic        copy_active;

  logic        busy;
  logic        change_accept;
  logic        realign_start;
  logic        change_restart;
  logic        engine_start;
  logic        activate;
  logic        activate_change;
  logic        activate_realign;
  logic [29:0] change_cycle;
  logic [29:0] engine_cycle;
  logic [31:0] engine_base_sec;
  logic [29:0] engine_base_ns;

  // A realignment of the operational list goes ahead of a change. The change keeps its own
  // parameters and first entry meanwhile and starts again after it.
  assign busy = init_active || copy_active;
  assign change_accept = (cfg_gate_change || change_waiting) && !busy && !realign;
  assign realign_start = time_step || (!aligned && !realign);
  assign change_restart = activate_realign && pend_swap;
  assign engine_start = change_accept || realign_start || change_restart;
  assign change_cycle = change_accept ? cfg_gate_cycle_ns : pend_cycle;
  assign engine_base_sec = realign ? op_base_sec : pend_base_sec;
  assign engine_base_ns = realign ? op_base_ns : pend_base_ns;

  // Lead over the time base
  //
  // The offsets add the registered step, so they lag the time base register by two steps and
  // must lead it by as much. The pending offset starts at zero, which already holds the step of
  // the start cycle, and takes the rest three cycles after the start, when all registered steps
  // follow it. The lead is the smaller of two sums of two steps plus 1 ns, so it covers every
  // pair of a steady time base (they differ by 1 ns at most) and gates never switch later than
  // the time base says. The base is compared with the same lead taken off.
  logic [9:0]  step_previous;
  logic [9:0]  step_older;
  logic [3:0]  lead_wait;
  logic [30:0] lead_rest;
  logic [10:0] pair_recent;
  logic [10:0] pair_earlier;
  logic [11:0] lead_now;
  logic [11:0] lead;
  logic        lead_add;
  logic [31:0] reach_sec;
  logic [29:0] reach_ns;

  assign lead_add = lead_wait[3];
  assign pair_recent = {1'b0, step} + {1'b0, step_previous};
  assign pair_earlier = {1'b0, step_previous} + {1'b0, step_older};
  assign lead_now = (pair_recent < pair_earlier ? {1'b0, pair_recent} : {1'b0, pair_earlier}) + 12'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_previous <= '0;
      step_older <= '0;
      lead_wait <= '0;
      lead <= 12'd1;
      lead_rest <= '0;
      reach_sec <= '0;
      reach_ns <= '0;
      base_reached <= 1'b0;
    end else begin
      step_previous <= step;
      step_older <= step_previous;
      lead_wait <= engine_start ? 4'b0001 : {lead_wait[2:0], 1'b0};
      if (lead_wait[2]) begin
        lead <= lead_now;
        lead_rest <= {19'd0, lead_now} - {21'd0, step_older};
      end
      if ({18'd0, lead} <= pend_base_ns) begin
        reach_sec <= pend_base_sec;
        reach_ns <= pend_base_ns - {18'd0, lead};
      end else if (pend_base_sec != 32'd0) begin
        reach_sec <= pend_base_sec - 32'd1;
        reach_ns <= pend_base_ns + NS_PER_SECOND[29:0] - {18'd0, lead};
      end else begin
        reach_sec <= '0;
        reach_ns <= '0;
      end
      base_reached <= previous_sec >= {16'd0, reach_sec} && (previous_sec != {16'd0, reach_sec} || previous_ns >= reach_ns);
    end
  end

  // Cycle offsets of the operational and the pending list

  logic [30:0] offset;
  logic [30:0] offset_next;
  logic        boundary;
  logic [30:0] pend_offset;
  logic [30:0] pend_offset_next;
  logic        pend_boundary;
  logic        phase_done;
  logic [1:0]  phase_applied;
  logic [29:0] phase;

  // Terms of the offset sums, registered a cycle ahead: the phase or the lead, and the same
  // with the cycle time taken off. The pending cycle term stays the change's during a
  // realignment, which takes the operational one, so the change needs no new negation.
  logic [30:0] op_cycle_minus;
  logic [30:0] pend_cycle_minus;
  logic [30:0] pend_cycle_minus_next;
  logic [30:0] engine_cycle_minus;
  logic [30:0] pend_add;
  logic [30:0] pend_add_value;
  logic [30:0] pend_add_keep;
  logic [30:0] pend_add_wrap;

  always_comb begin
    pend_cycle_minus_next = pend_cycle_minus;
    if (change_accept) begin
      pend_cycle_minus_next = -{1'b0, cfg_gate_cycle_ns};
    end
    engine_cycle_minus = realign ? op_cycle_minus : pend_cycle_minus;
    pend_add = '0;
    if (phase_done) begin
      pend_add = {1'b0, phase};
    end else if (lead_add) begin
      pend_add = lead_rest;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_cycle_minus <= -{1'b0, RESET_CYCLE_NS};
      pend_cycle_minus <= -{1'b0, RESET_CYCLE_NS};
      pend_add_value <= '0;
      pend_add_keep <= '0;
      pend_add_wrap <= -{1'b0, RESET_CYCLE_NS};
      engine_cycle <= RESET_CYCLE_NS;
    end else begin
      // One subtraction brings the offset back into the cycle, because a cycle is longer than two steps
      assert (!(aligned && boundary && !time_step && !activate) || offset_next < {1'b0, op_cycle});
      pend_cycle_minus <= pend_cycle_minus_next;
      if (activate_change) begin
        op_cycle_minus <= pend_cycle_minus;
      end
      if (engine_start) begin
        engine_cycle <= realign_start ? op_cycle : change_cycle;
        pend_add_value <= '0;
        pend_add_keep <= '0;
        pend_add_wrap <= realign_start ? op_cycle_minus : pend_cycle_minus_next;
      end else begin
        pend_add_value <= pend_add;
        pend_add_keep <= pend_add_value;
        pend_add_wrap <= pend_add_value + engine_cycle_minus;
      end
    end
  end

  gate_offset u_offset (
    .clk(clk),
    .rst_n(rst_n),
    .step(step),
    .cycle_ns(op_cycle),
    .add_keep(31'd0),
    .add_wrap(op_cycle_minus),
    .load(activate),
    .load_value(pend_offset_next),
    .offset(offset),
    .offset_next(offset_next),
    .boundary(boundary)
  );

  gate_offset u_pend_offset (
    .clk(clk),
    .rst_n(rst_n),
    .step(step),
    .cycle_ns(engine_cycle),
    .add_keep(pend_add_keep),
    .add_wrap(pend_add_wrap),
    .load(engine_start),
    .load_value(31'd0),
    .offset(pend_offset),
    .offset_next(pend_offset_next),
    .boundary(pend_boundary)
  );

  gate_phase u_phase (
    .clk(clk),
    .rst_n(rst_n),
    .start(engine_start),
    .time_sec(time_sec),
    .time_ns(time_ns[29:0]),
    .base_sec(engine_base_sec),
    .base_ns(engine_base_ns),
    .cycle_ns(engine_cycle),
    .done(phase_done),
    .phase(phase)
  );

  // The pending list starts at a cycle boundary that is not before its base, and a realigned
  // list at once, from its first entry
  assign activate_change = pend_active && pend_swap && !realign && phase_ready && pend_boundary && base_reached
                           && first_ready && !time_step && !change_accept;
  assign activate_realign = realign && phase_ready && !time_step;
  assign activate = activate_change || activate_realign;

  // Running list and the entries read ahead of it
  // The queue holds four slots, so a read is always under way for the slot behind the three that
  // count. Only the current entry and three after it enter the close times.

  localparam int LOOKAHEAD = 4;
  localparam int COUNTED = 3;
  localparam logic [10:0] CLOSE_LIMIT = 11'd1248;

  logic [7:0]  cur_gates;
  logic [30:0] cur_end;
  logic        cur_last;
  logic [7:0]  slot_gates [LOOKAHEAD];
  logic [30:0] slot_end [LOOKAHEAD];
  logic [10:0] slot_duration [LOOKAHEAD];
  logic        slot_first [LOOKAHEAD];
  logic        slot_last [LOOKAHEAD];
  logic [2:0]  slot_count;
  logic        next_valid;
  logic        restart;
  logic        restart_pop;
  logic        restart_flush;
  logic        advance;

  assign cur_last = cur_end == {1'b0, op_cycle};
  assign next_valid = slot_count != 3'd0;
  assign restart = aligned && boundary && !time_step && !activate;
  assign advance = aligned && !boundary && next_valid && offset >= cur_end && !time_step && !activate;

  // At the cycle end the queue already holds entry 0 unless the read-ahead fell behind
  assign restart_pop = restart && next_valid && slot_first[0];
  assign restart_flush = restart && !restart_pop;

  // Read-ahead
  logic        fetch_pending;
  logic        fetch_busy;
  logic [6:0]  fetch_index;
  logic        fetch_epoch;
  logic        land_valid;
  logic        land_index_last;
  logic [7:0]  land_gates;
  logic [30:0] land_sum;
  logic [30:0] land_room;
  logic [23:0] land_interval;

  // SRAM port
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;
  logic [2:0]  read_valid;
  logic [1:0]  read_tag [3];
  logic [2:0]  read_epoch;

  logic        list_pending;
  logic        list_pending_write;
  logic [7:0]  list_pending_addr;
  logic [31:0] list_pending_wdata;
  logic        list_reject;
  logic        list_issue;
  logic        first_issue;
  logic        fetch_issue;
  logic        copy_issue;

  logic [6:0]  copy_index;
  logic        copy_waiting;
  logic        copy_holding;
  logic [31:0] copy_data;

  logic        read_return;
  logic [1:0]  return_tag;

  assign read_return = read_valid[2];
  assign return_tag = read_tag[2];

  // Port priority: initialisation, read-ahead, first entry of a new list, software, copy
  assign list_reject = list_pending && list_pending_write && (list_pending_addr[7] || copy_active);

  always_comb begin
    ram_enable = 1'b0;
    ram_write = 1'b0;
    ram_addr = '0;
    ram_wdata = list_pending_wdata;
    fetch_issue = 1'b0;
    first_issue = 1'b0;
    list_issue = 1'b0;
    copy_issue = 1'b0;
    if (init_active) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_addr = init_index;
      ram_wdata = INIT_ENTRY;
    end else if (fetch_pending) begin
      ram_enable = 1'b1;
      ram_addr = {op_half, fetch_index};
      fetch_issue = 1'b1;
    end else if (pend_swap && !first_requested) begin
      ram_enable = 1'b1;
      ram_addr = {!op_half, 7'd0};
      first_issue = 1'b1;
    end else if (list_pending && !list_reject) begin
      ram_enable = 1'b1;
      ram_write = list_pending_write;
      ram_addr = {list_pending_addr[7] ? op_half : !op_half, list_pending_addr[6:0]};
      list_issue = 1'b1;
    end else if (copy_active && !copy_waiting) begin
      ram_enable = 1'b1;
      ram_write = copy_holding;
      ram_addr = {copy_holding ? !op_half : op_half, copy_index};
      ram_wdata = copy_data;
      copy_issue = 1'b1;
    end
  end

  sram_256x32 u_list_ram (
    .clk(clk),
    .enable(ram_enable),
    .write(ram_write),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  // Read tags follow the wrapper's three-cycle read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_tag[0] <= READ_FETCH;
      read_tag[1] <= READ_FETCH;
      read_tag[2] <= READ_FETCH;
      read_epoch <= '0;
    end else begin
      read_valid <= {read_valid[1:0], ram_enable && !ram_write};
      read_tag[0] <= fetch_issue ? READ_FETCH : first_issue ? READ_FIRST : list_issue ? READ_LIST : READ_COPY;
      read_tag[1] <= read_tag[0];
      read_tag[2] <= read_tag[1];
      read_epoch <= {read_epoch[1:0], fetch_epoch};
    end
  end

  // Software access to the lists
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_pending <= 1'b0;
      list_pending_write <= 1'b0;
      list_pending_addr <= '0;
      list_ack <= 1'b0;
      list_err <= 1'b0;
    end else begin
      list_ack <= 1'b0;
      list_err <= 1'b0;
      if (list_req) begin
        list_pending <= 1'b1;
        list_pending_write <= list_write;
        list_pending_addr <= list_addr;
      end else if (!init_active && list_reject) begin
        list_pending <= 1'b0;
        list_ack <= 1'b1;
        list_err <= 1'b1;
      end else if (list_issue) begin
        list_pending <= 1'b0;
        list_ack <= list_pending_write;
      end
      if (read_return && return_tag == READ_LIST) begin
        list_ack <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (list_req) begin
      list_pending_wdata <= list_wdata;
    end
    if (read_return && return_tag == READ_LIST) begin
      list_rdata <= ram_rdata;
    end
  end

  // Initialisation after reset and copy after a swap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_index <= '0;
      copy_active <= 1'b0;
      copy_index <= '0;
      copy_waiting <= 1'b0;
      copy_holding <= 1'b0;
    end else begin
      if (init_active) begin
        init_index <= init_index + 8'd1;
        if (init_index == 8'd255) begin
          init_active <= 1'b0;
        end
      end
      if (copy_issue) begin
        if (copy_holding) begin
          copy_holding <= 1'b0;
          copy_index <= copy_index + 7'd1;
          if (copy_index == 7'd127) begin
            copy_active <= 1'b0;
          end
        end else begin
          copy_waiting <= 1'b1;
        end
      end
      if (read_return && return_tag == READ_COPY) begin
        copy_waiting <= 1'b0;
        copy_holding <= 1'b1;
      end
      if (activate_change) begin
        copy_active <= 1'b1;
        copy_index <= '0;
        copy_waiting <= 1'b0;
        copy_holding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_return && return_tag == READ_COPY) begin
      copy_data <= ram_rdata;
    end
  end

  // List change and realignment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_active <= 1'b0;
      pend_swap <= 1'b0;
      pend_cycle <= RESET_CYCLE_NS;
      pend_length <= 8'd1;
      pend_base_sec <= '0;
      pend_base_ns <= '0;
      change_waiting <= 1'b0;
      phase_ready <= 1'b0;
      phase_applied <= '0;
      first_requested <= 1'b0;
      first_loaded <= 1'b0;
      first_ready <= 1'b0;
      pend_first_gates <= 8'hFF;
      pend_first_interval <= '0;
      pend_first_end <= {1'b0, RESET_CYCLE_NS};
      pend_first_end_plus_cycle <= {RESET_CYCLE_NS, 1'b0};
      aligned <= 1'b0;
      realign <= 1'b0;
      seek <= 1'b0;
      gate_change_done <= 1'b0;
      op_half <= 1'b1;
      op_cycle <= RESET_CYCLE_NS;
      op_length <= 8'd1;
      op_base_sec <= '0;
      op_base_ns <= '0;
      first_gates <= 8'hFF;
      first_end <= {1'b0, RESET_CYCLE_NS};
      first_end_plus_cycle <= {RESET_CYCLE_NS, 1'b0};
    end else begin
      gate_change_done <= 1'b0;
      if (cfg_gate_change && (busy || realign)) begin
        change_waiting <= 1'b1;
      end
      if (time_step) begin
        aligned <= 1'b0;
      end

      // The list has reached the entry of the current time once that entry ends after it
      if (!boundary && offset < cur_end) begin
        seek <= 1'b0;
      end

      if (engine_start) begin
        pend_active <= 1'b1;
        phase_ready <= 1'b0;
      end
      if (realign_start) begin
        realign <= 1'b1;
        seek <= 1'b0;
      end
      if (change_accept) begin
        change_waiting <= 1'b0;
        pend_swap <= 1'b1;
        pend_cycle <= cfg_gate_cycle_ns;
        pend_length <= cfg_gate_length;
        pend_base_sec <= cfg_gate_base_sec;
        pend_base_ns <= cfg_gate_base_ns;
        first_requested <= 1'b0;
        first_loaded <= 1'b0;
        first_ready <= 1'b0;
      end
      // The phase is in the pending offset two cycles after it is done
      phase_applied <= engine_start ? 2'b00 : {phase_applied[0], phase_done};
      if (phase_applied[1] && !engine_start) begin
        phase_ready <= 1'b1;
      end

      // First entry of the new list
      if (first_issue) begin
        first_requested <= 1'b1;
      end
      if (read_return && return_tag == READ_FIRST && !change_accept) begin
        pend_first_gates <= ram_rdata[31:24];
        pend_first_interval <= ram_rdata[23:0];
        first_loaded <= 1'b1;
      end
      if (first_loaded && !first_ready && !change_accept) begin
        if (pend_length == 8'd1 || {6'd0, pend_first_interval} >= pend_cycle) begin
          pend_first_end <= {1'b0, pend_cycle};
          pend_first_end_plus_cycle <= {pend_cycle, 1'b0};
        end else begin
          pend_first_end <= {7'd0, pend_first_interval};
          pend_first_end_plus_cycle <= {7'd0, pend_first_interval} + {1'b0, pend_cycle};
        end
        first_ready <= 1'b1;
      end

      if (activate_realign) begin
        pend_active <= pend_swap;
        realign <= 1'b0;
        aligned <= 1'b1;
        seek <= 1'b1;
      end
      if (activate_change) begin
        pend_active <= 1'b0;
        pend_swap <= 1'b0;
        aligned <= 1'b1;
        first_gates <= pend_first_gates;
        first_end <= pend_first_end;
        first_end_plus_cycle <= pend_first_end_plus_cycle;
        op_half <= !op_half;
        op_cycle <= pend_cycle;
        op_length <= pend_length;
        op_base_sec <= pend_base_sec;
        op_base_ns <= pend_base_ns;
        gate_change_done <= 1'b1;
      end
    end
  end

  // Entry sequence

  logic [30:0] tail_end;
  logic        tail_last;
  logic        fill;
  logic        push_first;
  logic        pop;
  logic        flush;
  logic        land_clip;
  logic        append;
  logic [7:0]  append_gates;
  logic [30:0] append_end;
  logic [10:0] append_duration;
  logic        append_first;
  logic [1:0]  append_slot;
  logic        append_last;

  function automatic logic [10:0] clamp_duration(input logic [30:0] value);
    return value[30:11] != 20'd0 ? 11'h7FF : value[10:0];
  endfunction

  always_comb begin
    tail_end = cur_end;
    tail_last = cur_last;
    for (int slot = 0; slot < LOOKAHEAD; slot++) begin
      if (slot_count == 3'(slot + 1)) begin
        tail_end = slot_end[slot];
        tail_last = slot_last[slot];
      end
    end
  end

  assign pop = advance || restart_pop;
  assign flush = activate || restart_flush;
  assign fill = aligned && !fetch_busy && slot_count < 3'(LOOKAHEAD) && !flush;

  // Entry 0 follows the last entry of a cycle and is held in flops, so it needs no read
  assign push_first = fill && tail_last;

  assign land_clip = land_index_last || land_sum >= {1'b0, op_cycle};

  // An entry read back ends the cycle exactly when it is clipped to it
  assign append_last = push_first ? first_end == {1'b0, op_cycle} : land_clip;
  assign append = push_first || land_valid;
  assign append_slot = 2'(slot_count - {2'd0, pop});

  always_comb begin
    if (push_first) begin
      append_gates = first_gates;
      append_end = first_end;
      append_duration = clamp_duration(first_end);
      append_first = 1'b1;
    end else begin
      append_gates = land_gates;
      append_end = land_clip ? {1'b0, op_cycle} : land_sum;
      append_duration = clamp_duration(land_clip ? land_room : {7'd0, land_interval});
      append_first = 1'b0;
    end
  end

  // Gate states of the next cycle
  logic [7:0] gates_next;

  always_comb begin
    gates_next = cur_gates;
    if (flush) begin
      gates_next = activate_change ? pend_first_gates : first_gates;
    end else if (pop) begin
      gates_next = slot_gates[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_gates <= 8'hFF;
      cur_end <= {1'b0, RESET_CYCLE_NS};
      slot_count <= '0;
      fetch_pending <= 1'b0;
      fetch_busy <= 1'b0;
      fetch_index <= 7'd1;
      fetch_epoch <= 1'b0;
      land_valid <= 1'b0;
    end else begin
      if (fetch_issue) begin
        fetch_pending <= 1'b0;
      end

      if (fill && !tail_last) begin
        fetch_pending <= 1'b1;
        fetch_busy <= 1'b1;
      end
      if (push_first) begin
        fetch_index <= 7'd1;
      end

      // Entry read back: it ends at the tail's end plus its interval, within the cycle
      land_valid <= read_return && return_tag == READ_FETCH && read_epoch[2] == fetch_epoch;
      if (land_valid) begin
        fetch_busy <= 1'b0;
        fetch_index <= fetch_index + 7'd1;
      end

      cur_gates <= gates_next;
      if (pop) begin
        cur_end <= slot_end[0];
      end
      slot_count <= slot_count - {2'd0, pop} + {2'd0, append};

      if (flush) begin
        cur_end <= activate_change ? pend_first_end : first_end;
        slot_count <= '0;
        fetch_pending <= 1'b0;
        fetch_busy <= 1'b0;
        fetch_index <= 7'd1;
        fetch_epoch <= !fetch_epoch;
        land_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_return && return_tag == READ_FETCH) begin
      land_gates <= ram_rdata[31:24];
      land_interval <= ram_rdata[23:0];
      land_sum <= tail_end + {7'd0, ram_rdata[23:0]};
      land_room <= {1'b0, op_cycle} - tail_end;
      land_index_last <= {1'b0, fetch_index} == op_length - 8'd1;
    end

    if (pop) begin
      for (int slot = 0; slot < LOOKAHEAD - 1; slot++) begin
        slot_gates[slot] <= slot_gates[slot + 1];
        slot_end[slot] <= slot_end[slot + 1];
        slot_duration[slot] <= slot_duration[slot + 1];
        slot_first[slot] <= slot_first[slot + 1];
        slot_last[slot] <= slot_last[slot + 1];
      end
    end
    if (append) begin
      slot_gates[append_slot] <= append_gates;
      slot_end[append_slot] <= append_end;
      slot_duration[append_slot] <= append_duration;
      slot_first[append_slot] <= append_first;
      slot_last[append_slot] <= append_last;
    end
  end

  // Close times
  //
  // We register the current entry's remaining time and, per gate, the length of
  // the open run in the queue after the current entry's end. Both refer to the
  // same end, so the next stage stays exact when one entry change falls between
  // them. It takes one step of the time base off to keep the latency of gate_open.

  logic [10:0] run_sum [COUNTED];
  logic [10:0] first_pair;

  function automatic logic [10:0] clamp_sum(input logic [11:0] value);
    return value[11] ? 11'h7FF : value[10:0];
  endfunction

  // End minus now, saturated to 13 bits. The upper parts are only compared, each beside the
  // 13-bit difference, so no carry runs through all 31 bits.
  function automatic logic signed [12:0] clamp_remaining(input logic [30:0] end_ns, input logic [30:0] now_ns);
    logic [19:0] end_upper;
    logic [19:0] now_upper;
    logic        borrow;
    logic        near;
    borrow = end_ns[11:0] < now_ns[11:0];
    end_upper = {1'b0, end_ns[30:12]};
    now_upper = {1'b0, now_ns[30:12]};
    near = end_upper == now_upper
           || (end_upper == now_upper + 20'd1 && borrow)
           || (end_upper + 20'd1 == now_upper && !borrow);
    if (near) begin
      return end_ns[12:0] - now_ns[12:0];
    end else if (end_upper > now_upper) begin
      return 13'sd4095;
    end
    return -13'sd4096;
  endfunction

  // Sums over the counted slots in two adder levels
  assign first_pair = clamp_sum({1'b0, slot_duration[0]} + {1'b0, slot_duration[1]});
  assign run_sum[0] = slot_duration[0];
  assign run_sum[1] = first_pair;
  assign run_sum[2] = clamp_sum({1'b0, first_pair} + {1'b0, slot_duration[2]});

  logic signed [12:0] remaining;
  logic [10:0]        run [TRAFFIC_CLASSES];
  logic [10:0]        close [TRAFFIC_CLASSES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      for (int gate_index = 0; gate_index < TRAFFIC_CLASSES; gate_index++) begin
        run[gate_index] <= '0;
      end
    end else begin
      if (activate_change) begin
        remaining <= clamp_remaining(pend_first_end_plus_cycle, pend_offset);
      end else if (restart_flush) begin
        remaining <= clamp_remaining(first_end_plus_cycle, offset);
      end else begin
        remaining <= clamp_remaining(cur_end, offset);
      end
      // The run starts at the current entry, or at the next one for a gate that opens there
      for (int gate_index = 0; gate_index < TRAFFIC_CLASSES; gate_index++) begin
        logic [10:0] length;
        logic        open;
        length = '0;
        open = 1'b1;
        for (int slot = 0; slot < COUNTED; slot++) begin
          open = open && slot_count > 3'(slot) && slot_gates[slot][gate_index];
          if (open) begin
            length = run_sum[slot];
          end
        end
        run[gate_index] <= flush ? 11'd0 : length;
      end
    end
  end

  // Outputs, registered: the gate states of the next cycle and the enable are applied here.
  // From a jump of the time base until the list has reached the new time every gate is shown
  // closed, and the close times count from the cycle after that, when they refer to the new time.
  logic [7:0] gates_shown;

  assign hold_closed = !aligned || seek || time_step;
  assign gates_shown = hold_closed ? 8'h00 : gates_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_open <= 8'hFF;
      for (int gate_index = 0; gate_index < TRAFFIC_CLASSES; gate_index++) begin
        close[gate_index] <= CLOSE_LIMIT;
      end
    end else begin
      gate_open <= cfg_gate_enable ? gates_shown : 8'hFF;
      for (int gate_index = 0; gate_index < TRAFFIC_CLASSES; gate_index++) begin
        logic signed [13:0] total;
        total = 14'(remaining) - $signed({4'd0, step_previous}) + $signed({3'd0, run[gate_index]});
        if (!cfg_gate_enable) begin
          close[gate_index] <= CLOSE_LIMIT;
        end else if (!gates_shown[gate_index]) begin
          close[gate_index] <= '0;
        end else if (activate || restart_flush) begin
          // No read-ahead behind the new entry yet, so the gates count as closed for this cycle
          close[gate_index] <= '0;
        end else if (total < 14'sd0) begin
          close[gate_index] <= '0;
        end else if (total > 14'sd1248) begin
          close[gate_index] <= CLOSE_LIMIT;
        end else begin
          close[gate_index] <= total[10:0];
        end
      end
    end
  end

  // Classes that are not built have no time left
  always_comb begin
    gate_close_ns = '0;
    for (int gate_index = 0; gate_index < TRAFFIC_CLASSES; gate_index++) begin
      gate_close_ns[11*gate_index +: 11] = close[gate_index];
    end
  end

  assign gate_busy = busy;
  assign gate_change_pending = change_waiting || pend_swap;

endmodule
