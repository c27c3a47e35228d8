// Residence-time correction of PTP event messages and their transmit timestamp
//
// We add (t_tx - t_rx) * NS_PER_CYCLE to the big-endian correction field, which spans two data
// words. Both parts are summed in the look-ahead stage from its own register. The high part is
// summed twice, with and without the carry of the low part, and that carry is taken from the
// channel head by a compare against a registered threshold, so only the choice waits for the head.
module mm_tx_ptp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        express_descriptor,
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

  logic [36:0] descriptor;
  logic [31:0] receive_cycles;
  logic [31:0] residence;
  logic [37:0] partial [4];
  logic [55:0] product;
  logic [5:0]  phase;
  logic        vlan_tagged;
  logic        high_phase;
  logic        low_phase;

  // Descriptor fields
  assign descriptor = express_descriptor ? express_head[36:0] : preempt_head[36:0];

  always_ff @(posedge clk) begin
    if (start) begin
      receive_cycles <= descriptor[DESC_CYCLES_LSB +: 32];
      vlan_tagged <= descriptor[DESC_TAGGED];
    end
  end

  // Residence in cycles
  // One cycle after the pop the Start is two cycles ahead, and ptp_cycles is two cycles late.
  always_ff @(posedge clk) begin
    if (phase[0]) begin
      residence <= ptp_cycles + 32'd3 - receive_cycles;
    end
  end

  // Multiply by slices of six multiplier bits
  // The partial products are registered before their sum, so that no cycle holds a multiply
  // and a wide add in series. The sum is taken once per frame, to keep the scale of one frame.
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      partial[slice] <= residence * cfg_ns_per_cycle[6 * slice +: 6];
    end
  end

  always_ff @(posedge clk) begin
    if (phase[2]) begin
      product <= {18'd0, partial[0]} + {12'd0, partial[1], 6'd0} + {6'd0, partial[2], 12'd0} + {partial[3], 18'd0};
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
