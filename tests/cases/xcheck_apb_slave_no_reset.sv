// Bad input for scripts/xcheck.py: rtl/apb_slave.sv with apb_pready and apb_pslverr left out of the reset
// APB half of the register bridge. An access is held in flops without reset and handed to the
// core by toggling bridge_request, and it completes once bridge_acknowledge has toggled back.
// While the core's ready flag, seen through a synchronizer, shows the core in reset, an access
// completes in its first access cycle with PSLVERR and sends no request. PREADY is registered.
module apb_slave (
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  output logic        bridge_request,
  output logic [13:0] bridge_addr,
  output logic [31:0] bridge_wdata,
  output logic        bridge_write,
  input  logic        bridge_acknowledge,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_err,
  input  logic        bridge_irq,
  output logic        bridge_apb_ready,
  input  logic        bridge_core_ready
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RESPOND
  } state_t;

  state_t     state;
  logic       core_active;
  logic       acknowledge_sync;
  logic       acknowledge_delayed;
  logic       irq_sync;
  logic [1:0] warmup;
  logic       take;

  // Clock domain crossings
  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_core_ready_sync (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .d(bridge_core_ready),
    .q(core_active)
  );

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_acknowledge_sync (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .d(bridge_acknowledge),
    .q(acknowledge_sync)
  );

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_irq_sync (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .d(bridge_irq),
    .q(irq_sync)
  );

  // Nothing is taken until the core ready synchronizer has refilled after an APB reset,
  // because its reset value would otherwise fail the first access with PSLVERR.
  // The acknowledge takes one stage more than the core ready, so that the acknowledge
  // falling with a core reset is never seen before the reset itself.
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      warmup <= 2'b00;
      acknowledge_delayed <= 1'b0;
      irq <= 1'b0;
    end else begin
      warmup <= {warmup[0], 1'b1};
      acknowledge_delayed <= acknowledge_sync;
      irq <= irq_sync;
    end
  end

  // The first warm-up flop tells the core that this half is out of reset
  assign bridge_apb_ready = warmup[0];

  assign take = (state == IDLE) && apb_psel && warmup[1] && core_active;

  // Held access
  always_ff @(posedge apb_clk) begin
    if (take) begin
      bridge_addr <= apb_paddr[15:2];
      bridge_wdata <= apb_pwdata;
      bridge_write <= apb_pwrite;
    end
  end

  // Handshake and response
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      state <= IDLE;
      bridge_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (apb_psel && warmup[1]) begin
            if (core_active) begin
              bridge_request <= ~bridge_request;
              state <= WAIT;
            end else begin
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
              state <= RESPOND;
            end
          end
        end
        WAIT: begin
          if (!core_active) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= RESPOND;
          end else if (acknowledge_delayed == bridge_request) begin
            apb_pready <= 1'b1;
            apb_pslverr <= bridge_err;
            state <= RESPOND;
          end
        end
        default: begin
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
          state <= IDLE;
        end
      endcase

      // While the core is in reset the request follows the acknowledge, so the handshake is idle after it
      if (!core_active) begin
        bridge_request <= acknowledge_delayed;
      end
    end
  end

  // Read data, sampled from the core's held response once the acknowledge has crossed
  always_ff @(posedge apb_clk) begin
    if (state == WAIT && core_active && acknowledge_delayed == bridge_request) begin
      apb_prdata <= bridge_rdata;
    end
  end

endmodule
