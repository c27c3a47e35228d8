// Residence-time correction of PTP event messages and their transmit timestamp
//
// We add (t_tx - t_rx) * NS_PER_CYCLE to the big-endian correction field, which spans two data
// words. The high part gets the product without its carry as its word enters the look-ahead stage,
// and one cycle later the carry of the low part picks that value or its increment, so no adder sits
// in front of the CRC. The multiply takes the two cycles between the descriptor and the high word.
module mm_tx_ptp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        express_descriptor,
  input  logic [36:0] express_head,
  input  logic [36:0] preempt_head,
  input  logic [31:0] ptp_cycles,
  input  logic [23:0] cfg_ns_per_cycle,
  input  logic [63:0] head_word,
  output logic [63:0] head_corrected,
  input  logic [63:0] stage_word,
  output logic [63:0] stage_corrected,
  output logic        tx_ts_valid
);

  import tsn_pkg::*;

  logic [36:0] descriptor;
  logic [31:0] residence;
  logic [43:0] partial_low;
  logic [43:0] partial_high;
  logic [55:0] product;
  logic [4:0]  phase;
  logic        vlan_tagged;
  logic        high_phase;
  logic        low_phase;

  // Residence in cycles
  // The Start is on the pins two cycles after the pop, and ptp_cycles is two cycles late.
  assign descriptor = express_descriptor ? express_head : preempt_head;

  always_ff @(posedge clk) begin
    if (start) begin
      residence <= ptp_cycles + 32'd4 - descriptor[DESC_CYCLES_LSB +: 32];
      vlan_tagged <= descriptor[DESC_TAGGED];
    end
  end

  // Multiply in two steps of twelve multiplier bits
  assign partial_low = residence * cfg_ns_per_cycle[11:0];
  assign partial_high = residence * cfg_ns_per_cycle[23:12];

  always_ff @(posedge clk) begin
    if (phase[0]) begin
      product <= {12'd0, partial_low};
    end else if (phase[1]) begin
      product <= product + {partial_high, 12'd0};
    end
  end

  // Word k of the frame is at the channel head while phase[k] is set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= {phase[3:0], start};
    end
  end

  assign high_phase = vlan_tagged ? phase[3] : phase[2];
  assign low_phase = vlan_tagged ? phase[4] : phase[3];

  // Timestamp two cycles after the Start, when ptp_time shows the Start's cycle
  assign tx_ts_valid = phase[3];

  // High part: lanes 2 to 7 as one big-endian number, of which frames without a tag use lanes 6 and 7
  logic [47:0] head_high;
  logic [15:0] head_high_low;
  logic        head_high_carry;
  logic [31:0] head_high_upper;
  logic [47:0] head_high_sum;

  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      head_high[47 - 8 * lane -: 8] = head_word[8 * (lane + 2) +: 8];
    end
  end

  assign {head_high_carry, head_high_low} = {1'b0, head_high[15:0]}
                                          + {1'b0, (vlan_tagged ? product[31:16] : {8'd0, product[55:48]})};
  assign head_high_upper = vlan_tagged ? head_high[47:16] + {8'd0, product[55:32]} + {31'd0, head_high_carry}
                                       : head_high[47:16];
  assign head_high_sum = {head_high_upper, head_high_low};

  // Low part: lanes 0 to 5 as one big-endian number, of which tagged frames use lanes 0 and 1
  logic [47:0] head_low;
  logic [31:0] head_low_lower;
  logic        head_low_lower_carry;
  logic [15:0] head_low_upper;
  logic        low_carry;
  logic [47:0] head_low_sum;

  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      head_low[47 - 8 * lane -: 8] = head_word[8 * lane +: 8];
    end
  end

  assign {head_low_lower_carry, head_low_lower} = {1'b0, head_low[31:0]}
                                                + {1'b0, (vlan_tagged ? 32'd0 : product[31:0])};
  assign {low_carry, head_low_upper} = {1'b0, head_low[47:32]}
                                     + {1'b0, (vlan_tagged ? product[15:0] : product[47:32])}
                                     + {16'd0, head_low_lower_carry};
  assign head_low_sum = {head_low_upper, head_low_lower};

  always_comb begin
    head_corrected = head_word;
    for (int lane = 0; lane < 6; lane++) begin
      if (high_phase) begin
        head_corrected[8 * (lane + 2) +: 8] = head_high_sum[47 - 8 * lane -: 8];
      end else if (low_phase) begin
        head_corrected[8 * lane +: 8] = head_low_sum[47 - 8 * lane -: 8];
      end
    end
  end

  // Carry into the high part as its word leaves the look-ahead stage
  logic [47:0] stage_high;
  logic [15:0] stage_high_low;
  logic        stage_high_carry;
  logic [31:0] stage_high_upper;
  logic [47:0] stage_high_increment;

  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      stage_high[47 - 8 * lane -: 8] = stage_word[8 * (lane + 2) +: 8];
    end
  end

  assign {stage_high_carry, stage_high_low} = {1'b0, stage_high[15:0]} + 17'd1;
  assign stage_high_upper = (vlan_tagged && stage_high_carry) ? stage_high[47:16] + 32'd1 : stage_high[47:16];
  assign stage_high_increment = {stage_high_upper, stage_high_low};

  always_comb begin
    stage_corrected = stage_word;
    if (low_phase && low_carry) begin
      for (int lane = 0; lane < 6; lane++) begin
        stage_corrected[8 * (lane + 2) +: 8] = stage_high_increment[47 - 8 * lane -: 8];
      end
    end
  end

endmodule
