// Single-port 256x32 SRAM with registered inputs and a capture register on its read data
module sram_256x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic [31:0] dout;

  // Registered right before the macro: the macro's clock is early, so these have no logic after them
  always_ff @(posedge clk) begin
    enable_q <= enable;
    write_q <= write;
    addr_q <= addr;
    wdata_q <= wdata;
  end

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(enable_q),
    .A_WEN(write_q),
    .A_REN(~write_q),
    .A_ADDR(addr_q),
    .A_DIN(wdata_q),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0)
  );

  // Read data goes straight into a flop beside the macro
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule
