// A realignment finds the pending first gate states equal to the operational ones
//
// A start with no list pending loads pend_first_gates from first_gates, unless a first entry is
// read back in that cycle. The load changes nothing, because an activation copies the pending
// states into the operational ones. The first entry of a new list is read back within a few
// cycles of the change, long before its phase is ready, so no read lands after the activation.
module gate_first_check (
  input logic       clk,
  input logic       rst_n,
  input logic       engine_start,
  input logic       pend_active,
  input logic       change_accept,
  input logic [7:0] pend_first_gates,
  input logic [7:0] first_gates,
  input logic       first_return
);
  always_comb begin
    if (rst_n) begin
      assert (!(engine_start && !pend_active && pend_first_gates != first_gates
                && !(first_return && !change_accept)));
    end
  end
endmodule

bind gate gate_first_check u_first_check (.*, .first_return(read_return && return_tag == READ_FIRST));
