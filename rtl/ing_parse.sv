// Stream key, lookup request and descriptor of each express frame and first fragment.
// The tag is taken from the receive port register in the cycle the aligned stream holds the
// destination address, so the request leaves with the first data word. The PTP fields are
// known two words later, when the descriptor is written.
module ing_parse
  import tsn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] cfg_pcp_map,
  input  logic [2:0]  cfg_default_pcp,
  input  logic [11:0] cfg_default_vid,
  input  logic [79:0] ptp_time,
  input  logic [31:0] ptp_cycles,

  input  logic        start_seen,
  input  logic        packet_new,
  input  logic [1:0]  packet_type,
  input  logic [15:0] tag_type,
  input  logic [2:0]  tag_priority,
  input  logic [11:0] tag_vid,
  input  logic        align_valid,
  input  logic        align_first,
  input  logic [47:0] align_data,
  input  logic [1:0]  align_type_high,
  input  logic [7:0]  queued_classes,
  input  logic [7:0]  open_classes,

  output logic        lookup_soon,
  output logic        lookup_soon_express,

  output logic        sid_req_valid,
  output logic [62:0] sid_req_key,
  output logic [6:0]  sid_req_group,
  output logic [31:0] sid_req_hash,
  output logic [2:0]  sid_req_class,
  output logic        sid_req_express,
  output logic        sid_req_queued,
  output logic        sid_req_open,

  output logic        descriptor_valid,
  output logic        descriptor_express,
  output logic [63:0] descriptor_data,

  output logic        rx_ts_valid,
  output logic [79:0] rx_ts
);

  localparam logic [1:0] PACKET_EXPRESS = 2'd1;
  localparam logic [1:0] PACKET_START = 2'd2;
  localparam logic [31:0] POLYNOMIAL_HASH = 32'h04C11DB7;
  localparam logic [31:0] POLYNOMIAL_GROUP = 32'h1EDC6F41;
  localparam logic [15:0] ETHERTYPE_VLAN = 16'h8100;
  localparam logic [15:0] ETHERTYPE_PTP = 16'h88F7;

  function automatic logic [31:0] divide(input logic [63:0] key, input logic [31:0] polynomial);
    logic [31:0] state;
    state = 32'd0;
    for (int index = 63; index >= 0; index--) begin
      if (state[31] ^ key[index]) begin
        state = (state << 1) ^ polynomial;
      end else begin
        state = state << 1;
      end
    end
    return state;
  endfunction

  // Parity sets of the key bits for each CRC bit, for balanced XOR trees
  function automatic logic [31:0][63:0] taps(input logic [31:0] polynomial);
    logic [31:0][63:0] result;
    logic [31:0]       column;
    result = '0;
    for (int input_bit = 0; input_bit < 64; input_bit++) begin
      column = divide(64'd1 << input_bit, polynomial);
      for (int output_bit = 0; output_bit < 32; output_bit++) begin
        result[output_bit][input_bit] = column[output_bit];
      end
    end
    return result;
  endfunction

  localparam logic [31:0][63:0] TAPS_HASH = taps(POLYNOMIAL_HASH);
  localparam logic [31:0][63:0] TAPS_GROUP = taps(POLYNOMIAL_GROUP);

  function automatic logic [31:0] key_crc(input logic [63:0] key, input logic [31:0][63:0] matrix);
    logic [31:0] result;
    for (int output_bit = 0; output_bit < 32; output_bit++) begin
      result[output_bit] = ^(key & matrix[output_bit]);
    end
    return result;
  endfunction

  logic lookup;

  assign lookup = packet_type == PACKET_EXPRESS || packet_type == PACKET_START;
  assign lookup_soon = packet_new && lookup;
  assign lookup_soon_express = packet_type == PACKET_EXPRESS;

  // Receive time, two cycles after the Start
  logic [31:0] start_cycles;
  logic [79:0] start_time;

  always_ff @(posedge clk) begin
    if (start_seen) begin
      start_cycles <= ptp_cycles;
      start_time <= ptp_time;
    end
  end

  // Start lane
  // The delimiter of a lane-4 Start is decoded one cycle after start_seen, that of a lane-0 Start in
  // the same cycle. The request follows the decode by at least a cycle.
  logic start_lane4;

  always_ff @(posedge clk) begin
    if (lookup_soon) begin
      start_lane4 <= !start_seen;
    end
  end

  // Key
  logic        request;
  logic        vlan_tagged;
  logic [2:0]  priority_code;
  logic [11:0] vlan_id;
  logic [63:0] key;
  logic [63:0] address_key;
  logic [63:0] tag_key;
  logic [63:0] default_key;
  logic [31:0] hash;
  logic [6:0]  group_crc;
  logic [2:0]  traffic_class;

  assign request = align_valid && align_first && lookup;
  assign vlan_tagged = {tag_type[7:0], tag_type[15:8]} == ETHERTYPE_VLAN;
  assign priority_code = vlan_tagged ? tag_priority : cfg_default_pcp;
  assign vlan_id = vlan_tagged ? tag_vid : cfg_default_vid;
  assign key = {1'b0, align_data[7:0], align_data[15:8], align_data[23:16], align_data[31:24],
                align_data[39:32], align_data[47:40], vlan_id, priority_code};

  // The CRCs are linear, so the address part runs beside the choice of tag or defaults
  assign address_key = {key[63:15], 15'd0};
  assign tag_key = {49'd0, tag_vid, tag_priority};
  assign default_key = {49'd0, cfg_default_vid, cfg_default_pcp};
  assign hash = key_crc(address_key, TAPS_HASH)
                ^ (vlan_tagged ? key_crc(tag_key, TAPS_HASH) : key_crc(default_key, TAPS_HASH));
  assign group_crc = 7'(key_crc(address_key, TAPS_GROUP)
                        ^ (vlan_tagged ? key_crc(tag_key, TAPS_GROUP) : key_crc(default_key, TAPS_GROUP)));
  // The class of either priority is looked up beside the tag compare
  assign traffic_class = vlan_tagged ? cfg_pcp_map[3 * tag_priority +: 3] : cfg_pcp_map[3 * cfg_default_pcp +: 3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sid_req_valid <= 1'b0;
    end else begin
      sid_req_valid <= request;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      sid_req_key <= key[62:0];
      sid_req_group <= group_crc;
      sid_req_hash <= hash;
      sid_req_class <= traffic_class;
      sid_req_express <= packet_type == PACKET_EXPRESS;
      sid_req_queued <= queued_classes[traffic_class];
      sid_req_open <= open_classes[traffic_class];
    end
  end

  // PTP event detection on the next two words
  logic        second_word;
  logic        third_word;
  logic        untagged_event;
  logic        tagged_event;
  logic [36:0] descriptor_base;

  assign tagged_event = {align_data[7:0], align_data[15:8]} == ETHERTYPE_PTP && align_data[19:18] == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_word <= 1'b0;
      third_word <= 1'b0;
      rx_ts_valid <= 1'b0;
    end else begin
      second_word <= request;
      third_word <= second_word;
      rx_ts_valid <= descriptor_valid && descriptor_data[DESC_PTP];
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      descriptor_base <= {start_lane4, vlan_tagged, traffic_class, start_cycles};
      descriptor_express <= packet_type == PACKET_EXPRESS;
    end
    if (second_word) begin
      untagged_event <= {align_data[39:32], align_data[47:40]} == ETHERTYPE_PTP && align_type_high == 2'd0;
    end
    if (descriptor_valid) begin
      rx_ts <= start_time;
    end
  end

  // Descriptor
  assign descriptor_valid = third_word;

  always_comb begin
    descriptor_data = '0;
    descriptor_data[DESC_CYCLES_LSB +: 32] = descriptor_base[31:0];
    descriptor_data[DESC_CLASS_LSB +: 3] = descriptor_base[34:32];
    descriptor_data[DESC_TAGGED] = descriptor_base[35];
    descriptor_data[DESC_PTP] = descriptor_base[35] ? tagged_event : untagged_event;
    descriptor_data[DESC_LANE4] = descriptor_base[36];
  end

endmodule
