// Time base: seconds, nanoseconds and a 24-bit fraction, advanced by ptp_incr in every cycle.
// We add the increment and, in the cycle of an add command, the offset in carry-save form, and we
// form the sum, the sum less 10^9 and the sum plus 10^9 side by side, so that two signs pick the
// new nanoseconds and the step of the seconds. Time and cycle count leave through a register.
module ptp_timer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] ptp_incr,
  input  logic [31:0] ptp_set_ns,
  input  logic [47:0] ptp_set_sec,
  input  logic [31:0] ptp_offset,
  input  logic        ptp_load,
  input  logic        ptp_latch,
  input  logic        ptp_add,
  output logic [31:0] ptp_read_ns,
  output logic [47:0] ptp_read_sec,

  output logic [79:0] ptp_time,
  output logic [31:0] ptp_cycles,
  output logic [27:0] psfp_cycles
);

  // 10^9 is 0x3B9ACA00, whose low byte is zero, so the integer part of the increment
  // can be merged into both adjusted operands without an adder
  localparam logic [23:0] BILLION_HIGH       = 24'h3B9ACA;
  localparam logic [23:0] MINUS_BILLION_HIGH = 24'hC46536;

  logic [47:0] seconds;
  logic [31:0] nanoseconds;
  logic [23:0] fraction;
  logic [31:0] cycles;

  logic [24:0] fraction_sum;
  logic [31:0] offset_term;
  logic [31:0] step_plain;
  logic [31:0] step_minus;
  logic [31:0] step_plus;
  logic [31:0] sum_plain;
  logic [31:0] sum_minus;
  logic [31:0] sum_plus;
  logic [31:0] carry_plain;
  logic [31:0] carry_minus;
  logic [31:0] carry_plus;
  logic [31:0] total_plain;
  logic [31:0] total_minus;
  logic [31:0] total_plus;

  // Fraction
  assign fraction_sum = {1'b0, fraction} + {1'b0, ptp_incr[23:0]};

  // Nanoseconds, three candidates
  assign offset_term = ptp_add ? ptp_offset : 32'd0;
  assign step_plain = {24'd0, ptp_incr[31:24]};
  assign step_minus = {MINUS_BILLION_HIGH, ptp_incr[31:24]};
  assign step_plus = {BILLION_HIGH, ptp_incr[31:24]};

  assign sum_plain = nanoseconds ^ step_plain ^ offset_term;
  assign sum_minus = nanoseconds ^ step_minus ^ offset_term;
  assign sum_plus = nanoseconds ^ step_plus ^ offset_term;
  assign carry_plain = (nanoseconds & step_plain) | (nanoseconds & offset_term) | (step_plain & offset_term);
  assign carry_minus = (nanoseconds & step_minus) | (nanoseconds & offset_term) | (step_minus & offset_term);
  assign carry_plus = (nanoseconds & step_plus) | (nanoseconds & offset_term) | (step_plus & offset_term);

  // The fraction's carry enters in the free low bit of each shifted carry word
  assign total_plain = sum_plain + {carry_plain[30:0], fraction_sum[24]};
  assign total_minus = sum_minus + {carry_minus[30:0], fraction_sum[24]};
  assign total_plus = sum_plus + {carry_plus[30:0], fraction_sum[24]};

  // Time state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seconds <= 48'd0;
      nanoseconds <= 32'd0;
      fraction <= 24'd0;
    end else if (ptp_load) begin
      seconds <= ptp_set_sec;
      nanoseconds <= ptp_set_ns;
      fraction <= 24'd0;
    end else begin
      fraction <= fraction_sum[23:0];
      if (total_plain[31]) begin
        nanoseconds <= total_plus;
        seconds <= seconds - 48'd1;
      end else if (!total_minus[31]) begin
        nanoseconds <= total_minus;
        seconds <= seconds + 48'd1;
      end else begin
        nanoseconds <= total_plain;
      end
    end
  end

  // Cycle count and latched copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles <= 32'd0;
      ptp_read_ns <= 32'd0;
      ptp_read_sec <= 48'd0;
    end else begin
      cycles <= cycles + 32'd1;
      if (ptp_latch) begin
        ptp_read_ns <= nanoseconds;
        ptp_read_sec <= seconds;
      end
    end
  end

  // First stage towards the partitions, and a copy of the cycle count for the stream filter, which
  // sits at the centre while ptp_cycles is spread along the strip
  always_ff @(posedge clk) begin
    ptp_time <= {seconds, nanoseconds};
    ptp_cycles <= cycles;
    psfp_cycles <= cycles[27:0];
  end

endmodule
