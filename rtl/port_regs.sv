// Port register block: settings for the partition's units, timestamps and event counters.
// The request on cfg_* is registered first, and a local access completes in the cycle after
// that. A GATE_DATA access is passed to the gate unit on list_* from the registered request
// and completes in the cycle after list_ack, and GATE_ADDR then counts up. Registers of
// classes above the highest do not exist.
module port_regs #(
  parameter int TRAFFIC_CLASSES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,

  output logic [23:0] cfg_pcp_map,
  output logic [2:0]  cfg_default_pcp,
  output logic [11:0] cfg_default_vid,
  output logic [15:0] cfg_reasm_timeout,
  output logic [7:0]  cfg_preempt_class,
  output logic        cfg_preempt_enable,
  output logic [1:0]  cfg_add_frag_size,
  output logic [7:0]  cfg_cqf_enable,
  output logic [31:0] cfg_cqf_period,
  output logic [87:0] cfg_max_sdu,
  output logic [55:0] cfg_class_pages,
  output logic [23:0] cfg_ns_per_cycle,
  output logic        cfg_gate_enable,
  output logic        cfg_gate_change,
  output logic [29:0] cfg_gate_base_ns,
  output logic [31:0] cfg_gate_base_sec,
  output logic [29:0] cfg_gate_cycle_ns,
  output logic [7:0]  cfg_gate_length,

  output logic        list_req,
  output logic        list_write,
  output logic [7:0]  list_addr,
  output logic [31:0] list_wdata,
  input  logic        list_ack,
  input  logic        list_err,
  input  logic [31:0] list_rdata,

  input  logic        gate_busy,
  input  logic        gate_change_pending,
  input  logic        gate_change_done,
  input  logic [7:0]  gate_open,

  input  logic [6:0]  rx_event,
  input  logic        rx_ts_valid,
  input  logic [79:0] rx_ts,
  input  logic [1:0]  eg_event,
  input  logic [2:0]  tx_event,
  input  logic        tx_ts_valid,
  input  logic [79:0] tx_ts,

  output logic [3:0]  evt_irq
);

  localparam logic [2:0]  HIGHEST_CLASS = 3'(TRAFFIC_CLASSES - 1);
  localparam int          CLASS_BITS = TRAFFIC_CLASSES > 1 ? $clog2(TRAFFIC_CLASSES) : 1;
  localparam logic [10:0] MAX_SDU_RESET = 11'd1518;
  localparam logic [6:0]  CLASS_PAGES_RESET = 7'd40;
  localparam logic [6:0]  CLASS_PAGES_LEAST = 7'(tsn_pkg::MAX_FRAME_PAGES);
  localparam int          COUNTERS = 12;

  // Word offsets
  localparam logic [9:0] ADDR_PCP_MAP       = 10'h000;
  localparam logic [9:0] ADDR_DEFAULT_TAG   = 10'h001;
  localparam logic [9:0] ADDR_PREEMPT       = 10'h002;
  localparam logic [9:0] ADDR_CQF_ENABLE    = 10'h003;
  localparam logic [9:0] ADDR_CQF_PERIOD    = 10'h004;
  localparam logic [9:0] ADDR_REASM_TIMEOUT = 10'h005;
  localparam logic [9:0] ADDR_NS_PER_CYCLE  = 10'h006;
  localparam logic [9:0] ADDR_MAX_SDU       = 10'h008;
  localparam logic [9:0] ADDR_CLASS_PAGES   = 10'h010;
  localparam logic [9:0] ADDR_GATE_CTRL     = 10'h020;
  localparam logic [9:0] ADDR_GATE_STATUS   = 10'h021;
  localparam logic [9:0] ADDR_GATE_BASE_NS  = 10'h022;
  localparam logic [9:0] ADDR_GATE_BASE_SEC = 10'h023;
  localparam logic [9:0] ADDR_GATE_CYCLE_NS = 10'h024;
  localparam logic [9:0] ADDR_GATE_LENGTH   = 10'h025;
  localparam logic [9:0] ADDR_GATE_ADDR     = 10'h026;
  localparam logic [9:0] ADDR_GATE_DATA     = 10'h027;
  localparam logic [9:0] ADDR_RX_TS_NS      = 10'h028;
  localparam logic [9:0] ADDR_RX_TS_SEC_LO  = 10'h029;
  localparam logic [9:0] ADDR_RX_TS_SEC_HI  = 10'h02A;
  localparam logic [9:0] ADDR_TX_TS_NS      = 10'h02B;
  localparam logic [9:0] ADDR_TX_TS_SEC_LO  = 10'h02C;
  localparam logic [9:0] ADDR_TX_TS_SEC_HI  = 10'h02D;
  localparam logic [9:0] ADDR_TS_STATUS     = 10'h02E;
  localparam logic [9:0] ADDR_COUNTERS      = 10'h040;

  logic [TRAFFIC_CLASSES-1:0]       preempt_class;
  logic [TRAFFIC_CLASSES-1:0]       cqf_enable;
  logic [TRAFFIC_CLASSES-1:0][10:0] max_sdu;
  logic [TRAFFIC_CLASSES-1:0][6:0]  class_pages;
  logic [7:0]                       gate_addr;
  logic [31:0]                      gate_base_ns;
  logic [79:0]                      rx_timestamp;
  logic [79:0]                      tx_timestamp;
  logic [1:0]                       ts_status;
  logic [COUNTERS-1:0][31:0]        counters;
  logic [COUNTERS-1:0]              counter_events;

  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic        write_enable;
  logic        gate_data_access;
  logic        class_valid;
  logic [2:0]  class_index;
  logic [3:0]  counter_index;
  logic [31:0] read_data;
  logic [COUNTERS-1:0] counter_select;
  logic [COUNTERS-1:0] read_counter;
  logic [31:0] count_data;
  logic        read_valid;
  logic        read_err;
  logic [31:0] read_setting;

  logic        access_err;
  logic [7:0][CLASS_BITS-1:0] pcp_class;
  logic [7:0][CLASS_BITS-1:0] pcp_class_limited;
  logic        error_event;

  // Request register at the partition's edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    access_write <= cfg_write;
    access_addr <= cfg_addr;
    access_wdata <= cfg_wdata;
  end

  assign write_enable = access_valid && access_write;
  assign gate_data_access = access_valid && (access_addr == ADDR_GATE_DATA);
  assign class_index = access_addr[2:0];
  assign class_valid = (32'(class_index) < TRAFFIC_CLASSES);
  assign counter_index = access_addr[3:0];

  // Class fields above the highest class are stored as the highest class
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pcp_class_limited[i] = CLASS_BITS'((4'(access_wdata[3*i +: 3]) >= 4'(TRAFFIC_CLASSES)) ? HIGHEST_CLASS : access_wdata[3*i +: 3]);
    end
  end

  // Settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        pcp_class[i] <= CLASS_BITS'((i >= TRAFFIC_CLASSES) ? HIGHEST_CLASS : 3'(i));
      end
      cfg_default_pcp <= 3'd0;
      cfg_default_vid <= 12'd0;
      preempt_class <= '0;
      cfg_add_frag_size <= 2'd0;
      cfg_preempt_enable <= 1'b0;
      cqf_enable <= '0;
      cfg_cqf_period <= 32'd1000;
      cfg_reasm_timeout <= 16'd2048;
      cfg_ns_per_cycle <= 24'h066666;
      for (int k = 0; k < TRAFFIC_CLASSES; k++) begin
        max_sdu[k] <= MAX_SDU_RESET;
        class_pages[k] <= CLASS_PAGES_RESET;
      end
      cfg_gate_enable <= 1'b0;
      gate_base_ns <= 32'd0;
      cfg_gate_base_sec <= 32'd0;
      cfg_gate_cycle_ns <= 30'd1000000;
      cfg_gate_length <= 8'd1;
    end else if (write_enable) begin
      case (access_addr)
        ADDR_PCP_MAP: begin
          pcp_class <= pcp_class_limited;
        end
        ADDR_DEFAULT_TAG: begin
          cfg_default_pcp <= access_wdata[2:0];
          cfg_default_vid <= access_wdata[15:4];
        end
        ADDR_PREEMPT: begin
          preempt_class <= access_wdata[TRAFFIC_CLASSES-1:0];
          cfg_add_frag_size <= access_wdata[9:8];
          cfg_preempt_enable <= access_wdata[16];
        end
        ADDR_CQF_ENABLE: begin
          cqf_enable <= access_wdata[TRAFFIC_CLASSES-1:0];
        end
        ADDR_CQF_PERIOD: begin
          cfg_cqf_period <= access_wdata;
        end
        ADDR_REASM_TIMEOUT: begin
          cfg_reasm_timeout <= access_wdata[15:0];
        end
        ADDR_NS_PER_CYCLE: begin
          cfg_ns_per_cycle <= access_wdata[23:0];
        end
        ADDR_GATE_CTRL: begin
          cfg_gate_enable <= access_wdata[0];
        end
        ADDR_GATE_BASE_NS: begin
          gate_base_ns <= access_wdata;
        end
        ADDR_GATE_BASE_SEC: begin
          cfg_gate_base_sec <= access_wdata;
        end
        ADDR_GATE_CYCLE_NS: begin
          cfg_gate_cycle_ns <= access_wdata[29:0];
        end
        ADDR_GATE_LENGTH: begin
          cfg_gate_length <= access_wdata[7:0];
        end
        default: begin
          if (class_valid && access_addr[9:3] == ADDR_MAX_SDU[9:3]) begin
            max_sdu[class_index] <= access_wdata[10:0];
          end
          // A preemptable class is admitted only with room for a whole frame, so a smaller
          // limit is stored as that frame's pages and never stalls the class
          if (class_valid && access_addr[9:3] == ADDR_CLASS_PAGES[9:3]) begin
            class_pages[class_index] <= access_wdata[6:0] < CLASS_PAGES_LEAST ? CLASS_PAGES_LEAST : access_wdata[6:0];
          end
        end
      endcase
    end
  end

  // Classes are stored in as many bits as the highest class needs
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      cfg_pcp_map[3*i +: 3] = 3'(pcp_class[i]);
    end
  end

  always_comb begin
    cfg_preempt_class = 8'd0;
    cfg_cqf_enable = 8'd0;
    for (int k = 0; k < 8; k++) begin
      cfg_max_sdu[11*k +: 11] = MAX_SDU_RESET;
      cfg_class_pages[7*k +: 7] = CLASS_PAGES_RESET;
    end
    for (int k = 0; k < TRAFFIC_CLASSES; k++) begin
      cfg_preempt_class[k] = preempt_class[k];
      cfg_cqf_enable[k] = cqf_enable[k];
      cfg_max_sdu[11*k +: 11] = max_sdu[k];
      cfg_class_pages[7*k +: 7] = class_pages[k];
    end
  end

  // The gate unit takes the nanoseconds below 2^30, and the register reads back all it was given
  assign cfg_gate_base_ns = gate_base_ns[29:0];

  // Gate list access
  assign list_req = gate_data_access;
  assign list_write = access_write;
  assign list_addr = gate_addr;
  assign list_wdata = access_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_addr <= 8'd0;
      cfg_gate_change <= 1'b0;
    end else begin
      cfg_gate_change <= write_enable && (access_addr == ADDR_GATE_CTRL) && access_wdata[1];
      if (list_ack) begin
        gate_addr <= gate_addr + 8'd1;
      end else if (write_enable && access_addr == ADDR_GATE_ADDR) begin
        gate_addr <= access_wdata[7:0];
      end
    end
  end

  // Timestamps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_timestamp <= 80'd0;
      tx_timestamp <= 80'd0;
      ts_status <= 2'b00;
    end else begin
      if (rx_ts_valid) begin
        rx_timestamp <= rx_ts;
      end
      if (tx_ts_valid) begin
        tx_timestamp <= tx_ts;
      end
      if (rx_ts_valid) begin
        ts_status[0] <= 1'b1;
      end else if (access_valid && !access_write && access_addr == ADDR_RX_TS_NS) begin
        ts_status[0] <= 1'b0;
      end
      if (tx_ts_valid) begin
        ts_status[1] <= 1'b1;
      end else if (access_valid && !access_write && access_addr == ADDR_TX_TS_NS) begin
        ts_status[1] <= 1'b0;
      end
    end
  end

  // Counters
  // The events come from across the partition, so they are registered before the increment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_events <= '0;
      counters <= '0;
    end else begin
      counter_events <= {tx_event, eg_event, rx_event};
      for (int i = 0; i < COUNTERS; i++) begin
        if (counter_events[i]) begin
          counters[i] <= counters[i] + 32'd1;
        end
      end
    end
  end

  // Events: FCS, fragment, timeout, oversize and queue drop on receive, both egress drops, truncation
  assign error_event = (|rx_event[4:1]) || rx_event[6] || (|eg_event) || tx_event[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_irq <= 4'd0;
    end else begin
      evt_irq <= {error_event, gate_change_done, tx_ts_valid, rx_ts_valid};
    end
  end

  // Read and error
  always_comb begin
    read_data = 32'd0;
    counter_select = '0;
    access_err = 1'b0;
    case (access_addr)
      ADDR_PCP_MAP: begin
        read_data = {8'd0, cfg_pcp_map};
      end
      ADDR_DEFAULT_TAG: begin
        read_data = {16'd0, cfg_default_vid, 1'b0, cfg_default_pcp};
      end
      ADDR_PREEMPT: begin
        read_data = {15'd0, cfg_preempt_enable, 6'd0, cfg_add_frag_size, cfg_preempt_class};
      end
      ADDR_CQF_ENABLE: begin
        read_data = {24'd0, cfg_cqf_enable};
      end
      ADDR_CQF_PERIOD: begin
        read_data = cfg_cqf_period;
      end
      ADDR_REASM_TIMEOUT: begin
        read_data = {16'd0, cfg_reasm_timeout};
      end
      ADDR_NS_PER_CYCLE: begin
        read_data = {8'd0, cfg_ns_per_cycle};
      end
      ADDR_GATE_CTRL: begin
        read_data = {30'd0, gate_change_pending, cfg_gate_enable};
      end
      ADDR_GATE_STATUS: begin
        read_data = {16'd0, gate_open, 7'd0, gate_busy};
        access_err = access_write;
      end
      ADDR_GATE_BASE_NS: begin
        read_data = gate_base_ns;
      end
      ADDR_GATE_BASE_SEC: begin
        read_data = cfg_gate_base_sec;
      end
      ADDR_GATE_CYCLE_NS: begin
        read_data = {2'd0, cfg_gate_cycle_ns};
      end
      ADDR_GATE_LENGTH: begin
        read_data = {24'd0, cfg_gate_length};
      end
      ADDR_GATE_ADDR: begin
        read_data = {24'd0, gate_addr};
      end
      ADDR_RX_TS_NS: begin
        read_data = rx_timestamp[31:0];
        access_err = access_write;
      end
      ADDR_RX_TS_SEC_LO: begin
        read_data = rx_timestamp[63:32];
        access_err = access_write;
      end
      ADDR_RX_TS_SEC_HI: begin
        read_data = {16'd0, rx_timestamp[79:64]};
        access_err = access_write;
      end
      ADDR_TX_TS_NS: begin
        read_data = tx_timestamp[31:0];
        access_err = access_write;
      end
      ADDR_TX_TS_SEC_LO: begin
        read_data = tx_timestamp[63:32];
        access_err = access_write;
      end
      ADDR_TX_TS_SEC_HI: begin
        read_data = {16'd0, tx_timestamp[79:64]};
        access_err = access_write;
      end
      ADDR_TS_STATUS: begin
        read_data = {30'd0, ts_status};
        access_err = access_write;
      end
      default: begin
        if (access_addr[9:3] == ADDR_MAX_SDU[9:3]) begin
          read_data = class_valid ? {21'd0, max_sdu[class_index]} : 32'd0;
          access_err = !class_valid;
        end else if (access_addr[9:3] == ADDR_CLASS_PAGES[9:3]) begin
          read_data = class_valid ? {25'd0, class_pages[class_index]} : 32'd0;
          access_err = !class_valid;
        end else if (access_addr[9:4] == ADDR_COUNTERS[9:4] && counter_index < 4'(COUNTERS)) begin
          counter_select = COUNTERS'(1) << counter_index;
          access_err = access_write;
        end else begin
          access_err = 1'b1;
        end
      end
    endcase
  end

  always_comb begin
    count_data = 32'd0;
    for (int i = 0; i < COUNTERS; i++) begin
      count_data = count_data | (read_counter[i] ? counters[i] : 32'd0);
    end
  end

  // Completion
  //
  // The registers being read lie all over the partition, so the read data is gathered in two
  // steps: the settings, and a one-hot choice of counter, in the cycle of the request, then the
  // counter and the join.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_err <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
    end else begin
      read_valid <= access_valid && !gate_data_access;
      read_err <= access_valid && access_err;
      cfg_ack <= read_valid || list_ack;
      cfg_err <= list_ack ? list_err : read_err;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      read_setting <= read_data;
      read_counter <= counter_select;
    end
    if (list_ack) begin
      cfg_rdata <= list_rdata;
    end else if (read_valid) begin
      cfg_rdata <= read_setting | count_data;
    end
  end

endmodule
