// Single-port 256x64 SRAM of the stream tables, with a late lookup address beside its input registers
module sram_256x64_late (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  input  logic        late_enable,
  input  logic [7:0]  late_addr,
  output logic [63:0] rdata
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;
  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_addr;
  logic [63:0] dout;

  // Registered right before the macro: the macro's clock is early, so these have no logic after them
  always_ff @(posedge clk) begin
    enable_q <= enable;
    write_q <= write;
    addr_q <= addr;
    wdata_q <= wdata;
  end

  // The late address is not registered here, because it already leaves a register in the previous
  // cycle and the macro's early clock takes it at the end of this one, as it takes addr_q.
  assign macro_enable = enable_q || late_enable;
  assign macro_write = write_q && !late_enable;
  assign macro_addr = late_enable ? late_addr : addr_q;

  always_ff @(posedge clk) begin
    assert (!(enable_q && late_enable));
  end

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(macro_enable),
    .A_WEN(macro_write),
    .A_REN(~macro_write),
    .A_ADDR(macro_addr),
    .A_DIN(wdata_q),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

  // Read data goes straight into a flop beside the macro
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule
