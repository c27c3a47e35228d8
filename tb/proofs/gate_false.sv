// A false claim, so its run must fail: no realignment starts while the list is initialised
//
// The reset list needs nothing from the SRAM, so it is realigned in the first cycle after reset,
// long before the 256 cycles of initialisation end.
module gate_false_check (
  input logic clk,
  input logic rst_n,
  input logic init_active,
  input logic engine_start
);
  always_comb begin
    if (rst_n) begin
      assert (!(init_active && engine_start));
    end
  end
endmodule

bind gate gate_false_check u_false_check (.*);
