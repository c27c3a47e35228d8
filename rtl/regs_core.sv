// Core half of the register bridge, and the top's own registers. A request is taken when its
// toggle differs from our acknowledge, copied into core flops, and then performed on a top register
// or passed to the stream filter or a port, whose completion we wait for. The acknowledge toggles
// back with the read data held. An APB reset makes the acknowledge a copy of the request toggle.
module regs_core (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              bridge_request,
  input  logic [13:0]       bridge_addr,
  input  logic [31:0]       bridge_wdata,
  input  logic              bridge_write,
  output logic              bridge_acknowledge,
  output logic [31:0]       bridge_rdata,
  output logic              bridge_err,
  output logic              bridge_irq,
  output logic              bridge_core_ready,
  input  logic              bridge_apb_ready,

  output logic              psfp_cfg_req,
  output logic              psfp_cfg_write,
  output logic [6:0]        psfp_cfg_addr,
  output logic [31:0]       psfp_cfg_wdata,
  input  logic              psfp_cfg_ack,
  input  logic              psfp_cfg_err,
  input  logic [31:0]       psfp_cfg_rdata,
  input  logic              psfp_init_busy,
  input  logic              psfp_drop_event,

  output logic [3:0]        port_cfg_req,
  output logic [3:0]        port_cfg_write,
  output logic [3:0][9:0]   port_cfg_addr,
  output logic [3:0][31:0]  port_cfg_wdata,
  input  logic [3:0]        port_cfg_ack,
  input  logic [3:0]        port_cfg_err,
  input  logic [3:0][31:0]  port_cfg_rdata,
  input  logic [3:0][3:0]   port_evt_irq,

  output logic [31:0]       ptp_incr,
  output logic [31:0]       ptp_set_ns,
  output logic [47:0]       ptp_set_sec,
  output logic [31:0]       ptp_offset,
  output logic              ptp_load,
  output logic              ptp_latch,
  output logic              ptp_add,
  input  logic [31:0]       ptp_read_ns,
  input  logic [47:0]       ptp_read_sec
);

  localparam logic [31:0] BLOCK_ID = 32'h54534E31;

  // Word addresses of the top registers
  localparam logic [4:0] ADDR_ID              = 5'h00;
  localparam logic [4:0] ADDR_IRQ_STATUS      = 5'h02;
  localparam logic [4:0] ADDR_IRQ_ENABLE      = 5'h03;
  localparam logic [4:0] ADDR_STATUS          = 5'h04;
  localparam logic [4:0] ADDR_PTP_CMD         = 5'h08;
  localparam logic [4:0] ADDR_PTP_INCR        = 5'h09;
  localparam logic [4:0] ADDR_PTP_SET_NS      = 5'h0A;
  localparam logic [4:0] ADDR_PTP_SET_SEC_LO  = 5'h0B;
  localparam logic [4:0] ADDR_PTP_SET_SEC_HI  = 5'h0C;
  localparam logic [4:0] ADDR_PTP_OFFSET      = 5'h0D;
  localparam logic [4:0] ADDR_PTP_READ_NS     = 5'h0E;
  localparam logic [4:0] ADDR_PTP_READ_SEC_LO = 5'h0F;
  localparam logic [4:0] ADDR_PTP_READ_SEC_HI = 5'h10;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    WAIT
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        request_delayed;
  logic        apb_active;
  logic        take;
  logic        access_done;
  logic        acknowledge_owed;

  logic [13:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_write;

  logic        select_local;
  logic        select_psfp;
  logic        select_port;
  logic [1:0]  port_index;
  logic        local_write;
  logic        local_err;
  logic [31:0] local_rdata;
  logic [3:0]  port_ack;
  logic [3:0]  port_err;
  logic [3:0][31:0] port_rdata;
  logic        remote_ack;
  logic        remote_err;
  logic [31:0] remote_rdata;

  logic [16:0] irq_status;
  logic [16:0] irq_enable;
  logic [16:0] irq_events;

  // Clock domain crossings
  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(bridge_request),
    .q(request_sync)
  );

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_apb_ready_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(bridge_apb_ready),
    .q(apb_active)
  );

  // The request takes one stage more than the APB ready, so that the request toggle
  // falling with an APB reset is never taken for a new request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bridge_core_ready <= 1'b0;
      request_delayed <= 1'b0;
    end else begin
      bridge_core_ready <= 1'b1;
      request_delayed <= request_sync;
    end
  end

  assign take = (state == IDLE) && apb_active && (request_delayed != bridge_acknowledge);

  // Access copy
  always_ff @(posedge clk) begin
    if (take) begin
      access_addr <= bridge_addr;
      access_wdata <= bridge_wdata;
      access_write <= bridge_write;
    end
  end

  // Address decode
  assign select_local = (access_addr[13:5] == 9'd0);
  assign select_psfp = (access_addr[13:7] == 7'd0) && (access_addr[6:5] != 2'd0);
  assign select_port = (access_addr[13:10] >= 4'd1) && (access_addr[13:10] <= 4'd4);
  assign port_index = access_addr[11:10] - 2'd1;
  assign local_write = (state == EXECUTE) && select_local && access_write;

  assign psfp_cfg_write = access_write;
  assign psfp_cfg_addr = access_addr[6:0] - 7'h20;
  assign psfp_cfg_wdata = access_wdata;

  // Port request copies
  // Each port gets its own copy of the access, loaded with its request, so that the placer can put it
  // beside that partition. One shared register drove all four partitions across the strip, 2.3 mm at
  // the far end, and missed setup by 1.1 ns.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (state == EXECUTE && select_port && port_index == 2'(p)) begin
        port_cfg_write[p] <= access_write;
        port_cfg_addr[p] <= access_addr[9:0];
        port_cfg_wdata[p] <= access_wdata;
      end
    end
  end

  // Top register read and error
  always_comb begin
    local_rdata = 32'd0;
    local_err = 1'b0;
    case (access_addr[4:0])
      ADDR_ID: begin
        local_rdata = BLOCK_ID;
        local_err = access_write;
      end
      ADDR_IRQ_STATUS: begin
        local_rdata = {15'd0, irq_status};
      end
      ADDR_IRQ_ENABLE: begin
        local_rdata = {15'd0, irq_enable};
      end
      ADDR_STATUS: begin
        local_rdata = {31'd0, psfp_init_busy};
        local_err = access_write;
      end
      ADDR_PTP_CMD: begin
        local_rdata = 32'd0;
      end
      ADDR_PTP_INCR: begin
        local_rdata = ptp_incr;
      end
      ADDR_PTP_SET_NS: begin
        local_rdata = ptp_set_ns;
      end
      ADDR_PTP_SET_SEC_LO: begin
        local_rdata = ptp_set_sec[31:0];
      end
      ADDR_PTP_SET_SEC_HI: begin
        local_rdata = {16'd0, ptp_set_sec[47:32]};
      end
      ADDR_PTP_OFFSET: begin
        local_rdata = ptp_offset;
      end
      ADDR_PTP_READ_NS: begin
        local_rdata = ptp_read_ns;
        local_err = access_write;
      end
      ADDR_PTP_READ_SEC_LO: begin
        local_rdata = ptp_read_sec[31:0];
        local_err = access_write;
      end
      ADDR_PTP_READ_SEC_HI: begin
        local_rdata = {16'd0, ptp_read_sec[47:32]};
        local_err = access_write;
      end
      default: begin
        local_err = 1'b1;
      end
    endcase
  end

  // Port completion registers
  // We register each port's completion before the multiplexer below, which costs a port access one
  // cycle. The wire from the far partition across the strip and the multiplexer into the held
  // response missed setup by 0.947 ns at sign-off when they shared one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_ack <= 4'd0;
      port_err <= 4'd0;
    end else begin
      port_ack <= port_cfg_ack;
      port_err <= port_cfg_err;
    end
  end

  always_ff @(posedge clk) begin
    port_rdata <= port_cfg_rdata;
  end

  // Completion from the stream filter or a port
  always_comb begin
    remote_ack = psfp_cfg_ack;
    remote_err = psfp_cfg_ack && psfp_cfg_err;
    remote_rdata = psfp_cfg_ack ? psfp_cfg_rdata : 32'd0;
    for (int p = 0; p < 4; p++) begin
      remote_ack = remote_ack | port_ack[p];
      remote_err = remote_err | (port_ack[p] && port_err[p]);
      remote_rdata = remote_rdata | (port_ack[p] ? port_rdata[p] : 32'd0);
    end
  end

  // Bridge sequence
  assign access_done = ((state == EXECUTE) && !select_psfp && !select_port) || ((state == WAIT) && remote_ack);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bridge_acknowledge <= 1'b0;
      acknowledge_owed <= 1'b0;
      psfp_cfg_req <= 1'b0;
      port_cfg_req <= 4'd0;
    end else begin
      psfp_cfg_req <= 1'b0;
      port_cfg_req <= 4'd0;
      case (state)
        IDLE: begin
          if (take) begin
            acknowledge_owed <= 1'b1;
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (select_psfp) begin
            psfp_cfg_req <= 1'b1;
            state <= WAIT;
          end else if (select_port) begin
            port_cfg_req[port_index] <= 1'b1;
            state <= WAIT;
          end else begin
            state <= IDLE;
          end
        end
        default: begin
          if (remote_ack) begin
            state <= IDLE;
          end
        end
      endcase

      // An APB reset copies the request toggle at once, even in the middle of an access, which
      // then finishes from its copy without answering. Waiting for a slow access instead could
      // leave an acknowledge behind for the first access after the APB reset.
      if (!apb_active) begin
        bridge_acknowledge <= request_delayed;
        acknowledge_owed <= 1'b0;
      end else if (access_done && acknowledge_owed) begin
        bridge_acknowledge <= ~bridge_acknowledge;
        acknowledge_owed <= 1'b0;
      end
    end
  end

  // Held response
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      bridge_rdata <= local_rdata;
      bridge_err <= local_err || !select_local;
    end else if (state == WAIT && remote_ack) begin
      bridge_rdata <= remote_rdata;
      bridge_err <= remote_err;
    end
  end

  // Interrupts
  assign irq_events = {psfp_drop_event, port_evt_irq};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 17'd0;
      irq_enable <= 17'd0;
      bridge_irq <= 1'b0;
    end else begin
      if (local_write && access_addr[4:0] == ADDR_IRQ_STATUS) begin
        irq_status <= (irq_status & ~access_wdata[16:0]) | irq_events;
      end else begin
        irq_status <= irq_status | irq_events;
      end
      if (local_write && access_addr[4:0] == ADDR_IRQ_ENABLE) begin
        irq_enable <= access_wdata[16:0];
      end
      bridge_irq <= |(irq_status & irq_enable);
    end
  end

  // Time base settings and commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ptp_incr <= 32'h06666666;
      ptp_set_ns <= 32'd0;
      ptp_set_sec <= 48'd0;
      ptp_offset <= 32'd0;
      ptp_load <= 1'b0;
      ptp_latch <= 1'b0;
      ptp_add <= 1'b0;
    end else begin
      ptp_load <= 1'b0;
      ptp_latch <= 1'b0;
      ptp_add <= 1'b0;
      if (local_write) begin
        case (access_addr[4:0])
          ADDR_PTP_CMD: begin
            ptp_load <= access_wdata[0];
            ptp_latch <= access_wdata[1];
            ptp_add <= access_wdata[2];
          end
          ADDR_PTP_INCR: begin
            ptp_incr <= access_wdata;
          end
          ADDR_PTP_SET_NS: begin
            ptp_set_ns <= access_wdata;
          end
          ADDR_PTP_SET_SEC_LO: begin
            ptp_set_sec[31:0] <= access_wdata;
          end
          ADDR_PTP_SET_SEC_HI: begin
            ptp_set_sec[47:32] <= access_wdata[15:0];
          end
          ADDR_PTP_OFFSET: begin
            ptp_offset <= access_wdata;
          end
          default: begin
          end
        endcase
      end
    end
  end

endmodule
