// Phase of a time within a gate cycle: (time - base) mod cycle, for either sign of the difference
//
// We reduce the difference sequentially, one conditional subtraction a cycle,
// in about 160 cycles: first 10^9 mod cycle, then the nanoseconds, then the
// seconds by Horner's rule with 10^9 mod cycle as the weight of one second.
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

  typedef enum logic [2:0] {
    IDLE,
    ORDER,
    SUBTRACT,
    BORROW,
    REDUCE_SECOND,
    REDUCE_NS,
    REDUCE_SEC,
    FINISH
  } state_t;

  state_t      state;
  logic [5:0]  count;
  logic        add_step;
  logic        negate;
  logic        negative;
  logic [47:0] time_sec_q;
  logic [29:0] time_ns_q;
  logic [63:0] diff_sec;
  logic [31:0] diff_ns;
  logic [29:0] second_weight;
  logic [29:0] ns_remainder;
  logic [29:0] remainder;

  // Shared modular step
  logic [30:0] step_a;
  logic [30:0] step_b;
  logic [30:0] step_sum;
  logic [30:0] step_reduced;
  logic [29:0] step_result;

  always_comb begin
    step_a = {1'b0, remainder};
    step_b = '0;
    case (state)
      REDUCE_SECOND: begin
        step_a = {remainder, 1'b0};
        step_b = {30'd0, NS_PER_SECOND[count[4:0]]};
      end
      REDUCE_NS: begin
        step_a = {remainder, 1'b0};
        step_b = {30'd0, diff_ns[count[4:0]]};
      end
      REDUCE_SEC: begin
        if (add_step) begin
          step_b = diff_sec[count] ? {1'b0, second_weight} : 31'd0;
        end else begin
          step_a = {remainder, 1'b0};
        end
      end
      FINISH: begin
        step_b = {1'b0, ns_remainder};
      end
      default: begin
      end
    endcase
  end

  assign step_sum = step_a + step_b;
  assign step_reduced = step_sum - {1'b0, cycle_ns};
  assign step_result = step_reduced[30] ? step_sum[29:0] : step_reduced[29:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      add_step <= 1'b0;
      negate <= 1'b0;
      negative <= 1'b0;
      done <= 1'b0;
      phase <= '0;
    end else begin
      done <= 1'b0;
      negate <= 1'b0;
      case (state)
        IDLE: begin
        end

        ORDER: begin
          negative <= {time_sec_q, time_ns_q} < {16'd0, base_sec, base_ns};
          state <= SUBTRACT;
        end

        SUBTRACT: begin
          state <= BORROW;
        end

        BORROW: begin
          count <= 6'd29;
          state <= REDUCE_SECOND;
        end

        REDUCE_SECOND: begin
          if (count == 6'd0) begin
            count <= 6'd29;
            state <= REDUCE_NS;
          end else begin
            count <= count - 6'd1;
          end
        end

        REDUCE_NS: begin
          if (count == 6'd0) begin
            count <= 6'd47;
            add_step <= 1'b0;
            state <= REDUCE_SEC;
          end else begin
            count <= count - 6'd1;
          end
        end

        REDUCE_SEC: begin
          add_step <= !add_step;
          if (add_step) begin
            if (count == 6'd0) begin
              state <= FINISH;
            end else begin
              count <= count - 6'd1;
            end
          end
        end

        FINISH: begin
          phase <= step_result;
          negate <= !start;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // A time before the base counts back from the next boundary
      if (negate) begin
        if (negative && phase != 30'd0) begin
          phase <= cycle_ns - phase;
        end
        done <= !start;
      end

      if (start) begin
        state <= ORDER;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      time_sec_q <= time_sec;
      time_ns_q <= time_ns;
    end
  end

  // Magnitude of the difference, then the modular steps
  always_ff @(posedge clk) begin
    case (state)
      ORDER: begin
        remainder <= '0;
      end
      SUBTRACT: begin
        diff_sec[63:48] <= '0;
        if (negative) begin
          diff_sec[47:0] <= {16'd0, base_sec} - time_sec_q;
          diff_ns <= {2'd0, base_ns} - {2'd0, time_ns_q};
        end else begin
          diff_sec[47:0] <= time_sec_q - {16'd0, base_sec};
          diff_ns <= {2'd0, time_ns_q} - {2'd0, base_ns};
        end
      end
      BORROW: begin
        if (diff_ns[31]) begin
          diff_ns <= diff_ns + NS_PER_SECOND;
          diff_sec[47:0] <= diff_sec[47:0] - 48'd1;
        end
      end
      REDUCE_SECOND: begin
        remainder <= step_result;
        if (count == 6'd0) begin
          second_weight <= step_result;
          remainder <= '0;
        end
      end
      REDUCE_NS: begin
        remainder <= step_result;
        if (count == 6'd0) begin
          ns_remainder <= step_result;
          remainder <= '0;
        end
      end
      REDUCE_SEC: begin
        remainder <= step_result;
      end
      default: begin
      end
    endcase
  end

endmodule
