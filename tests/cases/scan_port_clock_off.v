// Small tsn_port netlist whose clock gate ignores test mode, so the middle flops never shift
module tsn_port (cfg_ack,
    cfg_err,
    cfg_req,
    cfg_write,
    clk,
    rst_n,
    scan_en,
    sid_end_debit,
    sid_end_valid,
    sid_req_express,
    sid_req_valid,
    sid_rsp_hit,
    sid_rsp_metered,
    sid_rsp_valid,
    test_mode,
    xbi_qgrant,
    xbi_qreq,
    xbi_qreq_express,
    cfg_addr,
    cfg_rdata,
    cfg_wdata,
    evt_irq,
    pcs_rxc,
    pcs_rxd,
    pcs_txc,
    pcs_txd,
    ptp_cycles,
    ptp_time,
    scan_in,
    scan_out,
    sid_end_length,
    sid_end_stream,
    sid_req_class,
    sid_req_group,
    sid_req_hash,
    sid_req_key,
    sid_rsp_action,
    sid_rsp_dest,
    sid_rsp_max_sdu,
    sid_rsp_stream,
    xbi_ctrl,
    xbi_data,
    xbi_qreq_class,
    xbi_qreq_dest,
    xbo_credit,
    xbo_ctrl,
    xbo_data);
 output cfg_ack;
 output cfg_err;
 input cfg_req;
 input cfg_write;
 input clk;
 input rst_n;
 input scan_en;
 output sid_end_debit;
 output sid_end_valid;
 output sid_req_express;
 output sid_req_valid;
 input sid_rsp_hit;
 input sid_rsp_metered;
 input sid_rsp_valid;
 input test_mode;
 input xbi_qgrant;
 output xbi_qreq;
 output xbi_qreq_express;
 input [9:0] cfg_addr;
 output [31:0] cfg_rdata;
 input [31:0] cfg_wdata;
 output [3:0] evt_irq;
 input [7:0] pcs_rxc;
 input [63:0] pcs_rxd;
 output [7:0] pcs_txc;
 output [63:0] pcs_txd;
 input [31:0] ptp_cycles;
 input [79:0] ptp_time;
 input [3:0] scan_in;
 output [3:0] scan_out;
 output [10:0] sid_end_length;
 output [7:0] sid_end_stream;
 output [2:0] sid_req_class;
 output [6:0] sid_req_group;
 output [31:0] sid_req_hash;
 output [62:0] sid_req_key;
 input [1:0] sid_rsp_action;
 input [3:0] sid_rsp_dest;
 input [10:0] sid_rsp_max_sdu;
 input [7:0] sid_rsp_stream;
 output [7:0] xbi_ctrl;
 output [63:0] xbi_data;
 output [2:0] xbi_qreq_class;
 output [3:0] xbi_qreq_dest;
 output [7:0] xbo_credit;
 input [23:0] xbo_ctrl;
 input [191:0] xbo_data;
 sg13g2_buf_2 clock_root (.A(clk), .X(clk_root));
 sg13g2_buf_1 reset_buffer (.A(rst_n), .X(reset_n));
 sg13g2_buf_1 enable_buffer (.A(scan_en), .X(enable));
 sg13g2_slgcp_1 clock_gate (.GATE(1'b0), .CLK(clk_root), .SCE(1'b0), .GCLK(clk_gated));
 sg13g2_inv_1 chain0_head (.A(scan_in[0]), .Y(chain0_in));
 sg13g2_sdfrbpq_1 \chain0_q[0]  (.Q(chain0_q0), .CLK(clk_root), .RESET_B(reset_n), .SCD(chain0_in), .D(pcs_rxd[0]), .SCE(enable));
 sg13g2_inv_1 chain0_link (.A(chain0_q0), .Y(chain0_q0_n));
 sg13g2_sdfrbpq_1 \chain0_q[1]  (.Q(chain0_q1), .CLK(clk_gated), .RESET_B(reset_n), .SCD(chain0_q0_n), .D(chain0_q0), .SCE(enable));
 sg13g2_buf_1 chain0_hold (.A(chain0_q1), .X(chain0_q1_late));
 sg13g2_sdfrbpq_1 \chain0_q[2]  (.Q(chain0_q2), .CLK(clk_root), .RESET_B(reset_n), .SCD(chain0_q1_late), .D(chain0_q1), .SCE(enable));
 sg13g2_inv_1 chain1_head (.A(scan_in[1]), .Y(chain1_in));
 sg13g2_sdfrbpq_1 \chain1_q[0]  (.Q(chain1_q0), .CLK(clk_root), .RESET_B(reset_n), .SCD(chain1_in), .D(pcs_rxd[1]), .SCE(enable));
 sg13g2_inv_1 chain1_link (.A(chain1_q0), .Y(chain1_q0_n));
 sg13g2_sdfrbpq_1 \chain1_q[1]  (.Q(chain1_q1), .CLK(clk_gated), .RESET_B(reset_n), .SCD(chain1_q0_n), .D(chain1_q0), .SCE(enable));
 sg13g2_buf_1 chain1_hold (.A(chain1_q1), .X(chain1_q1_late));
 sg13g2_sdfrbpq_1 \chain1_q[2]  (.Q(chain1_q2), .CLK(clk_root), .RESET_B(reset_n), .SCD(chain1_q1_late), .D(chain1_q1), .SCE(enable));
 sg13g2_inv_1 chain2_head (.A(scan_in[2]), .Y(chain2_in));
 sg13g2_sdfrbpq_1 \chain2_q[0]  (.Q(chain2_q0), .CLK(clk_root), .RESET_B(reset_n), .SCD(chain2_in), .D(pcs_rxd[2]), .SCE(enable));
 sg13g2_inv_1 chain2_link (.A(chain2_q0), .Y(chain2_q0_n));
 sg13g2_sdfrbpq_1 \chain2_q[1]  (.Q(chain2_q1), .CLK(clk_gated), .RESET_B(reset_n), .SCD(chain2_q0_n), .D(chain2_q0), .SCE(enable));
 sg13g2_buf_1 chain2_hold (.A(chain2_q1), .X(chain2_q1_late));
 sg13g2_sdfrbpq_1 \chain2_q[2]  (.Q(chain2_q2), .CLK(clk_root), .RESET_B(reset_n), .SCD(chain2_q1_late), .D(chain2_q1), .SCE(enable));
 sg13g2_inv_1 chain3_head (.A(scan_in[3]), .Y(chain3_in));
 sg13g2_sdfrbpq_1 \chain3_q[0]  (.Q(chain3_q0), .CLK(clk_root), .RESET_B(reset_n), .SCD(chain3_in), .D(pcs_rxd[3]), .SCE(enable));
 sg13g2_inv_1 chain3_link (.A(chain3_q0), .Y(chain3_q0_n));
 sg13g2_sdfrbpq_1 \chain3_q[1]  (.Q(chain3_q1), .CLK(clk_gated), .RESET_B(reset_n), .SCD(chain3_q0_n), .D(chain3_q0), .SCE(enable));
 sg13g2_buf_1 chain3_hold (.A(chain3_q1), .X(chain3_q1_late));
 sg13g2_sdfrbpq_1 \chain3_q[2]  (.Q(chain3_q2), .CLK(clk_root), .RESET_B(reset_n), .SCD(chain3_q1_late), .D(chain3_q1), .SCE(enable));
 sg13g2_inv_2 chain2_tail (.A(chain2_q2), .Y(scan_out[2]));
 assign scan_out[0] = chain0_q2;
 assign scan_out[1] = chain1_q2;
 assign scan_out[3] = chain3_q2;
endmodule
