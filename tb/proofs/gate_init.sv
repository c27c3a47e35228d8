// No read-ahead is pending while the list is initialised
//
// During the 256 cycles of initialisation after reset, fetch_issue only clears fetch_pending and
// sets the tag of a cycle that starts no read. Neither matters while no read-ahead is pending,
// because the reset list has a single entry that is always the last one of its cycle.
module gate_init_check (
  input logic        clk,
  input logic        rst_n,
  input logic        init_active,
  input logic        fetch_pending,
  input logic        fetch_busy,
  input logic        ram_enable,
  input logic        ram_write,
  input logic [2:0]  read_valid,
  input logic        land_valid,
  input logic        pend_swap,
  input logic        first_loaded,
  input logic [29:0] op_cycle,
  input logic [7:0]  op_length,
  input logic [30:0] first_end,
  input logic [30:0] pend_first_end,
  input logic [30:0] cur_end,
  input logic [2:0]  slot_count,
  input logic        slot_last [4],
  input logic [30:0] slot_end [4],
  input logic [30:0] reset_end
);
  always_comb begin
    if (rst_n && init_active) begin
      assert (!fetch_pending);
      assert (!(ram_enable && !ram_write));

      // Invariants for induction
      // No change can be accepted yet, so the reset list stays in place
      assert (!pend_swap && !first_loaded);
      assert ({1'b0, op_cycle} == reset_end && op_length == 8'd1);
      assert (first_end == reset_end && pend_first_end == reset_end && cur_end == reset_end);
      // Nothing is read from the SRAM
      assert (read_valid == 3'd0 && !land_valid && !fetch_busy);
      // Every queued entry is the last one of the reset cycle
      for (int slot = 0; slot < 4; slot++) begin
        assert (!(3'(slot) < slot_count) || (slot_last[slot] && slot_end[slot] == reset_end));
      end
    end
  end
endmodule

bind gate gate_init_check u_init_check (.*, .reset_end({1'b0, RESET_CYCLE_NS}));
