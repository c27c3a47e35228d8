// Residence-time correction of PTP event messages and their transmit timestamp
//
// We add (t_tx - t_rx) * NS_PER_CYCLE to the big-endian correction field, which spans two data
// words. The residence is taken from the descriptor in the cycle of its pop, and the multiply runs
// in three registered steps until the field's first word reaches the stage. Both parts of the field
// are summed in the look-ahead stage from its own register. The high part is summed twice, with and
// without the carry of the low part, and that carry is taken from the channel head by a compare
// against a registered threshold, so only the choice waits for the head.
module mm_tx_ptp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        start_express,
  input  logic        data_express,
  input  logic [47:0] express_head,
  input  logic [47:0] preempt_head,
  input  logic [31:0] ptp_cycles,
  input  logic [23:0] cfg_ns_per_cycle,
  input  logic [63:0] stage_word,
  output logic [63:0] stage_corrected,
  output logic [63:0] stage_change,
  output logic [63:0] stage_increment,
  output logic        low_carry,
  output logic        tx_ts_valid
);

  import tsn_pkg::*;

  logic [31:0] cycles;
  logic [31:0] cycles_ahead;
  logic [23:0] ns_per_cycle;
  logic [31:0] express_residence;
  logic [31:0] preempt_residence;
  logic        express_tagged;
  logic        preempt_tagged;
  logic        started_express;
  logic [31:0] residence;
  logic [35:0] partial [6];
  logic [43:0] half [2];
  logic [55:0] product;
  logic [5:0]  phase;
  logic        vlan_tagged;
  logic        high_phase;
  logic        low_phase;

  // Partition input and setting, registered on our side
  // The count of a frame's Start cycle is ptp_cycles of its pop cycle plus 4, which is our copy
  // plus 5. It is formed a cycle ahead as the copy plus 6, because the count moves by one a cycle.
  always_ff @(posedge clk) begin
    cycles <= ptp_cycles;
    cycles_ahead <= cycles + 32'd6;
    ns_per_cycle <= cfg_ns_per_cycle;
  end

  // Residence in cycles, from the descriptor at each channel head
  // Both heads are taken in every cycle, and the cycle after a pop picks the one that was popped,
  // so the pop decision does not reach these registers.
  always_ff @(posedge clk) begin
    express_residence <= cycles_ahead - express_head[DESC_CYCLES_LSB +: 32];
    preempt_residence <= cycles_ahead - preempt_head[DESC_CYCLES_LSB +: 32];
    express_tagged <= express_head[DESC_TAGGED];
    preempt_tagged <= preempt_head[DESC_TAGGED];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_express <= 1'b0;
    end else begin
      started_express <= start_express;
    end
  end

  assign residence = started_express ? express_residence : preempt_residence;

  always_ff @(posedge clk) begin
    if (phase[0]) begin
      vlan_tagged <= started_express ? express_tagged : preempt_tagged;
    end
  end

  // Multiply by slices of four multiplier bits, then two halves, then the product
  // Only the cycle after a pop feeds the right residence in, and the product is taken from it
  // once per frame, which also keeps the scale of one frame.
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 6; slice++) begin
      partial[slice] <= residence * ns_per_cycle[4 * slice +: 4];
    end
    for (int side = 0; side < 2; side++) begin
      half[side] <= {8'd0, partial[3 * side]} + {4'd0, partial[3 * side + 1], 4'd0} + {partial[3 * side + 2], 8'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (phase[2]) begin
      product <= {12'd0, half[0]} + {half[1], 12'd0};
    end
  end

  // Word k of the frame is at the channel head while phase[k] is set, and in the stage one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= {phase[4:0], start};
    end
  end

  assign high_phase = vlan_tagged ? phase[4] : phase[3];
  assign low_phase = vlan_tagged ? phase[5] : phase[4];

  // Timestamp two cycles after the Start, when ptp_time shows the Start's cycle
  assign tx_ts_valid = phase[3];

  // Carry of the low part while it is at the head
  // The sum overflows exactly when the field exceeds the complement of the addend. Tagged frames
  // use lanes 0 and 1 only, so the lower 32 bits of their threshold are all ones. Each channel has
  // its own compare, so that the channel choice comes after it.
  logic [47:0] express_field;
  logic [47:0] preempt_field;
  logic [47:0] carry_threshold;
  logic        express_carry;
  logic        preempt_carry;

  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      express_field[47 - 8 * lane -: 8] = express_head[8 * lane +: 8];
      preempt_field[47 - 8 * lane -: 8] = preempt_head[8 * lane +: 8];
    end
  end

  assign carry_threshold = vlan_tagged ? {~product[15:0], 32'hFFFFFFFF} : ~product[47:0];
  assign express_carry = express_field > carry_threshold;
  assign preempt_carry = preempt_field > carry_threshold;
  assign low_carry = high_phase && (data_express ? express_carry : preempt_carry);

  // High part: lanes 2 to 7 as one big-endian number, of which frames without a tag use lanes 6 and 7
  logic [47:0] stage_high;
  logic [15:0] high_addend;
  logic [15:0] high_low_plain;
  logic [15:0] high_low_plus;
  logic        high_carry_plain;
  logic        high_carry_plus;
  logic [31:0] high_upper_plain;
  logic [31:0] high_upper_plus;
  logic [47:0] high_plain;
  logic [47:0] high_plus;

  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      stage_high[47 - 8 * lane -: 8] = stage_word[8 * (lane + 2) +: 8];
    end
  end

  assign high_addend = vlan_tagged ? product[31:16] : {8'd0, product[55:48]};
  assign {high_carry_plain, high_low_plain} = {1'b0, stage_high[15:0]} + {1'b0, high_addend};
  assign {high_carry_plus, high_low_plus} = {1'b0, stage_high[15:0]} + {1'b0, high_addend} + 17'd1;
  assign high_upper_plain = vlan_tagged ? stage_high[47:16] + {8'd0, product[55:32]} + {31'd0, high_carry_plain}
                                        : stage_high[47:16];
  assign high_upper_plus = vlan_tagged ? stage_high[47:16] + {8'd0, product[55:32]} + {31'd0, high_carry_plus}
                                       : stage_high[47:16];
  assign high_plain = {high_upper_plain, high_low_plain};
  assign high_plus = {high_upper_plus, high_low_plus};

  // Low part: lanes 0 to 5 as one big-endian number, of which tagged frames use lanes 0 and 1
  logic [47:0] stage_low;
  logic [31:0] low_lower;
  logic        low_lower_carry;
  logic [15:0] low_upper;
  logic [47:0] low_sum;

  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      stage_low[47 - 8 * lane -: 8] = stage_word[8 * lane +: 8];
    end
  end

  assign {low_lower_carry, low_lower} = {1'b0, stage_low[31:0]} + {1'b0, (vlan_tagged ? 32'd0 : product[31:0])};
  assign low_upper = stage_low[47:32] + (vlan_tagged ? product[15:0] : product[47:32]) + {15'd0, low_lower_carry};
  assign low_sum = {low_upper, low_lower};

  // Stage word without the low part's carry, the bits it changes, and the bits that the carry flips
  always_comb begin
    stage_corrected = stage_word;
    stage_change = '0;
    stage_increment = '0;
    for (int lane = 0; lane < 6; lane++) begin
      if (high_phase) begin
        stage_corrected[8 * (lane + 2) +: 8] = high_plain[47 - 8 * lane -: 8];
        stage_change[8 * (lane + 2) +: 8] = high_plain[47 - 8 * lane -: 8] ^ stage_high[47 - 8 * lane -: 8];
        stage_increment[8 * (lane + 2) +: 8] = high_plain[47 - 8 * lane -: 8] ^ high_plus[47 - 8 * lane -: 8];
      end else if (low_phase) begin
        stage_corrected[8 * lane +: 8] = low_sum[47 - 8 * lane -: 8];
        stage_change[8 * lane +: 8] = low_sum[47 - 8 * lane -: 8] ^ stage_low[47 - 8 * lane -: 8];
      end
    end
  end

endmodule
