// Nanoseconds since the start of the current gate cycle, advanced by the time base's step
module gate_offset (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  step,
  input  logic [29:0] cycle_ns,
  input  logic [30:0] add_keep,
  input  logic [30:0] add_wrap,
  input  logic        load,
  input  logic [30:0] load_value,
  output logic [30:0] offset,
  output logic [30:0] offset_next,
  output logic        boundary
);

  // An offset at or above the cycle time means the boundary was passed in the
  // last step, so the cycle time comes off in the next one.
  assign boundary = offset >= {1'b0, cycle_ns};

  logic [30:0] sum_keep;
  logic [30:0] sum_wrap;

  // Both sums are formed beside the compare, so only the select follows it. The step comes from
  // a register, and the cycle time is taken off in add_wrap, which the caller registers as
  // add_keep minus the cycle, so each sum has three terms. A step of 1 us or more is a jump of
  // the time base, after which the offset is loaded anew, so ten bits suffice.
  assign sum_keep = offset + {21'd0, step} + add_keep;
  assign sum_wrap = offset + {21'd0, step} + add_wrap;
  assign offset_next = boundary ? sum_wrap : sum_keep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
    end else if (load) begin
      offset <= load_value;
    end else begin
      offset <= offset_next;
    end
  end

endmodule
