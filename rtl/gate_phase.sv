// Phase of a time within a gate cycle: (time - base) mod cycle, for either sign of the difference
//
// We reduce the difference sequentially, one conditional subtraction per step, in about 330
// cycles: first 10^9 mod cycle, then the nanoseconds, then the seconds by Horner's rule with
// 10^9 mod cycle as the weight of one second. Every sum is split into two 16-bit halves in two
// cycles, so no carry runs through more than 16 bits in a cycle.
// Base and cycle must hold still from the cycle after start until done.
module gate_phase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [47:0] time_sec,
  input  logic [29:0] time_ns,
  input  logic [31:0] base_sec,
  input  logic [29:0] base_ns,
  input  logic [29:0] cycle_ns,
  output logic        done,
  output logic [29:0] phase
);

  localparam logic [31:0] NS_PER_SECOND = 32'd1_000_000_000;

  typedef enum logic [3:0] {
    IDLE,
    DIFFERENCE,
    SIGN,
    NEGATE,
    BORROW,
    REDUCE_SECOND,
    REDUCE_NS,
    REDUCE_SEC,
    FINISH,
    COUNT_BACK
  } state_t;

  state_t      state;
  logic [1:0]  chunk;
  logic        half;
  logic [5:0]  count;
  logic        add_step;
  logic        negative;
  logic [47:0] time_sec_q;
  logic [29:0] time_ns_q;
  logic [47:0] diff_sec;
  logic [31:0] diff_ns;
  logic        sec_zero;
  logic [30:0] minus_cycle;
  logic [29:0] second_weight;
  logic [30:0] weight_minus_cycle;
  logic        weight_carry;
  logic [29:0] ns_remainder;
  logic [30:0] remainder_minus_cycle;
  logic        remainder_carry;
  logic [29:0] remainder;

  // Wide sums, 16 bits a cycle with the carries held in between
  logic [47:0] wide_sec_a;
  logic [47:0] wide_sec_b;
  logic [31:0] wide_ns_a;
  logic [31:0] wide_ns_b;
  logic        carry_sec;
  logic        carry_ns;
  logic        carry_cycle;
  logic [16:0] chunk_sec;
  logic [16:0] chunk_ns;
  logic [16:0] chunk_cycle;
  logic [30:0] cycle_inverse;
  logic        last_chunk;

  always_comb begin
    wide_sec_a = diff_sec;
    wide_sec_b = '0;
    wide_ns_a = diff_ns;
    wide_ns_b = '0;
    case (state)
      DIFFERENCE: begin
        wide_sec_a = time_sec_q;
        wide_sec_b = ~{16'd0, base_sec};
        wide_ns_a = {2'd0, time_ns_q};
        wide_ns_b = ~{2'd0, base_ns};
      end
      NEGATE: begin
        wide_sec_a = ~diff_sec;
        wide_ns_a = ~diff_ns;
      end
      BORROW: begin
        wide_sec_b = '1;
        wide_ns_b = NS_PER_SECOND;
      end
      COUNT_BACK: begin
        wide_ns_a = {2'd0, cycle_ns};
        wide_ns_b = ~{2'd0, phase};
      end
      default: begin
      end
    endcase
  end

  assign cycle_inverse = ~{1'b0, cycle_ns};
  assign chunk_sec = {1'b0, wide_sec_a[16 * chunk +: 16]} + {1'b0, wide_sec_b[16 * chunk +: 16]} + {16'd0, carry_sec};
  assign chunk_ns = {1'b0, wide_ns_a[16 * chunk[0] +: 16]} + {1'b0, wide_ns_b[16 * chunk[0] +: 16]} + {16'd0, carry_ns};
  assign chunk_cycle = chunk[0] ? {2'b00, cycle_inverse[30:16]} + {16'd0, carry_cycle}
                                : {1'b0, cycle_inverse[15:0]} + {16'd0, carry_cycle};
  // At the last chunk of the difference: the seconds borrow, or are equal and the nanoseconds do
  logic before_base;

  assign before_base = !chunk_sec[16] || (sec_zero && chunk_sec[15:0] == 16'd0 && diff_ns[31]);
  assign last_chunk = state == DIFFERENCE || state == NEGATE || state == BORROW ? chunk == 2'd2 : chunk == 2'd1;

  // Modular step: r = (a + x) mod cycle, with a + y = a + x - cycle formed beside it
  logic        shift_step;
  logic        step_bit;
  logic [30:0] step_a;
  logic [29:0] step_x;
  logic [30:0] step_y;
  logic [16:0] sum_low;
  logic [16:0] reduced_low;
  logic [13:0] sum_high;
  logic [14:0] reduced_high;
  logic [15:0] sum_low_q;
  logic [15:0] reduced_low_q;
  logic        sum_carry;
  logic        reduced_carry;
  logic [29:0] step_result;

  always_comb begin
    shift_step = 1'b1;
    step_bit = 1'b0;
    case (state)
      REDUCE_SECOND: begin
        step_bit = NS_PER_SECOND[count[4:0]];
      end
      REDUCE_NS: begin
        step_bit = diff_ns[29];
      end
      REDUCE_SEC: begin
        shift_step = !add_step;
      end
      FINISH: begin
        shift_step = 1'b0;
      end
      default: begin
      end
    endcase
    step_a = shift_step ? {remainder, step_bit} : {1'b0, remainder};
    step_x = '0;
    step_y = minus_cycle;
    if (state == REDUCE_SEC && add_step && diff_sec[47]) begin
      step_x = second_weight;
      step_y = weight_minus_cycle;
    end
    if (state == FINISH) begin
      step_x = ns_remainder;
      step_y = remainder_minus_cycle;
    end
  end

  assign sum_low = {1'b0, step_a[15:0]} + {1'b0, step_x[15:0]};
  assign reduced_low = {1'b0, step_a[15:0]} + {1'b0, step_y[15:0]};
  // A sum that is taken lies below the cycle, so its bit 30 is clear
  assign sum_high = step_a[29:16] + step_x[29:16] + {13'd0, sum_carry};
  assign reduced_high = step_a[30:16] + step_y[30:16] + {14'd0, reduced_carry};
  assign step_result = reduced_high[14] ? {sum_high, sum_low_q} : {reduced_high[13:0], reduced_low_q};

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      chunk <= '0;
      half <= 1'b0;
      count <= '0;
      add_step <= 1'b0;
      negative <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
        end

        DIFFERENCE, NEGATE, BORROW: begin
          chunk <= chunk + 2'd1;
          if (last_chunk) begin
            chunk <= '0;
            count <= 6'd29;
            half <= 1'b0;
            state <= REDUCE_SECOND;
            if (state == DIFFERENCE) begin
              negative <= before_base;
              state <= SIGN;
            end else if (state == NEGATE && diff_ns[31]) begin
              state <= BORROW;
            end
          end
        end

        SIGN: begin
          if (negative) begin
            state <= NEGATE;
          end else if (diff_ns[31]) begin
            state <= BORROW;
          end else begin
            state <= REDUCE_SECOND;
          end
        end

        REDUCE_SECOND, REDUCE_NS: begin
          half <= !half;
          if (half) begin
            if (count == 6'd0) begin
              count <= state == REDUCE_SECOND ? 6'd29 : 6'd47;
              add_step <= 1'b0;
              state <= state == REDUCE_SECOND ? REDUCE_NS : REDUCE_SEC;
            end else begin
              count <= count - 6'd1;
            end
          end
        end

        REDUCE_SEC: begin
          half <= !half;
          if (half) begin
            add_step <= !add_step;
            if (add_step) begin
              if (count == 6'd0) begin
                state <= FINISH;
              end else begin
                count <= count - 6'd1;
              end
            end
          end
        end

        FINISH: begin
          half <= !half;
          if (half) begin
            chunk <= '0;
            state <= COUNT_BACK;
          end
        end

        COUNT_BACK: begin
          chunk <= chunk + 2'd1;
          if (last_chunk) begin
            done <= !start;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (start) begin
        chunk <= '0;
        state <= DIFFERENCE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      time_sec_q <= time_sec;
      time_ns_q <= time_ns;
    end
  end

  // Difference and its magnitude, then the modular steps
  always_ff @(posedge clk) begin
    case (state)
      DIFFERENCE, NEGATE, BORROW, COUNT_BACK: begin
        // Each chunk is written through a fixed slice. Yosys turns a part-select written at a
        // variable offset into a shift by a negative amount, which Verilator misreads in the
        // netlist that Yosys writes back.
        case (chunk)
          2'd0: diff_sec[15:0] <= chunk_sec[15:0];
          2'd1: diff_sec[31:16] <= chunk_sec[15:0];
          default: diff_sec[47:32] <= chunk_sec[15:0];
        endcase
        carry_sec <= chunk_sec[16];
        if (!chunk[1]) begin
          if (chunk[0]) begin
            diff_ns[31:16] <= chunk_ns[15:0];
          end else begin
            diff_ns[15:0] <= chunk_ns[15:0];
          end
          carry_ns <= chunk_ns[16];
        end
        if (chunk == 2'd0) begin
          sec_zero <= chunk_sec[15:0] == 16'd0;
        end else begin
          sec_zero <= sec_zero && chunk_sec[15:0] == 16'd0;
        end
        if (state == DIFFERENCE && chunk == 2'd0) begin
          minus_cycle[15:0] <= chunk_cycle[15:0];
          carry_cycle <= chunk_cycle[16];
        end
        if (state == DIFFERENCE && chunk == 2'd1) begin
          minus_cycle[30:16] <= chunk_cycle[14:0];
        end
        if (last_chunk) begin
          carry_sec <= 1'b0;
          carry_ns <= 1'b0;
          if (state == COUNT_BACK) begin
            // A time before the base counts back from the next boundary
            if (negative && phase != 30'd0) begin
              phase <= {chunk_ns[13:0], diff_ns[15:0]};
            end
          end
        end
      end
      SIGN: begin
        // A negation follows with a carry in, the borrow fix without one
        carry_sec <= negative;
        carry_ns <= negative;
      end
      REDUCE_SECOND, REDUCE_NS, REDUCE_SEC, FINISH: begin
        if (!half) begin
          sum_low_q <= sum_low[15:0];
          reduced_low_q <= reduced_low[15:0];
          sum_carry <= sum_low[16];
          reduced_carry <= reduced_low[16];
        end else begin
          remainder <= step_result;
          if (state == REDUCE_SECOND && count == 6'd0) begin
            second_weight <= step_result;
            remainder <= '0;
          end
          if (state == REDUCE_NS) begin
            diff_ns <= diff_ns << 1;
            if (count == 6'd0) begin
              ns_remainder <= step_result;
              remainder <= '0;
            end
          end
          if (state == REDUCE_SEC && add_step) begin
            diff_sec <= diff_sec << 1;
          end
          if (state == FINISH) begin
            phase <= step_result;
            carry_ns <= 1'b1;
          end
        end
      end
      default: begin
      end
    endcase

    // The cycle's terms for the add steps, formed a half at a time while they are not needed yet
    if (state == REDUCE_NS) begin
      if (!half) begin
        {weight_carry, weight_minus_cycle[15:0]} <= {1'b0, second_weight[15:0]} + {1'b0, minus_cycle[15:0]};
      end else begin
        weight_minus_cycle[30:16] <= {1'b0, second_weight[29:16]} + minus_cycle[30:16] + {14'd0, weight_carry};
      end
    end
    if (state == REDUCE_SEC) begin
      if (!half) begin
        {remainder_carry, remainder_minus_cycle[15:0]} <= {1'b0, ns_remainder[15:0]} + {1'b0, minus_cycle[15:0]};
      end else begin
        remainder_minus_cycle[30:16] <= {1'b0, ns_remainder[29:16]} + minus_cycle[30:16] + {14'd0, remainder_carry};
      end
    end

    if (start) begin
      remainder <= '0;
      carry_sec <= 1'b1;
      carry_ns <= 1'b1;
      carry_cycle <= 1'b1;
    end
  end

endmodule
