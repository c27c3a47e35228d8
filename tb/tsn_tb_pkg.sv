// Packets, expectations and the scoreboard's records of the top-level testbench
package tsn_tb_pkg;
  import tsn_model_pkg::*;

  typedef class expect_frame;

  // What arrives at an output: must be good, must carry an inverted FCS, or any bad FCS
  typedef enum int {FCS_GOOD, FCS_INVERTED, FCS_BAD} fcs_rule_t;

  // One packet on a receive port: Start, body (preamble bytes 1 to 7, data, CRC), Terminate
  class wire_packet;
    bytes_t body;
    int error_at = -1;
    bit no_terminate = 0;
    longint at_cycle = -1;
    longint not_before = -1;
    int lane = -1;
    int gap = GAP_BYTES;
    longint start_cycle = -1;
    int start_lane = -1;
    longint end_cycle = -1;
    expect_frame owner;
    bit first_of_frame = 1;
    bit last_of_frame = 1;
  endclass

  class expect_frame;
    int unsigned uid;
    int source;
    int stream;
    int order;
    bytes_t data;
    int length;
    bit [3:0] dest = '0;
    bit [3:0] optional = '0;
    bit [3:0] arrived = '0;
    fcs_rule_t fcs_rule[4] = '{FCS_GOOD, FCS_GOOD, FCS_GOOD, FCS_GOOD};
    int truncate_at[4] = '{-1, -1, -1, -1};
    int judged_length[4] = '{0, 0, 0, 0};
    bit preempt_out[4] = '{0, 0, 0, 0};
    bit check_kind = 1;
    logic [23:0] ns_per_cycle[4];
    longint tx_cycle[4] = '{-1, -1, -1, -1};
    longint tx_end_cycle[4] = '{-1, -1, -1, -1};
    int egress_class = 0;
    wire_packet first_packet;
    wire_packet last_packet;
    bit received_express = 1;
  endclass

endpackage
