# tsn_port, scan shift mode

# Core clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.19 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Scan enable and test mode held high while shifting
set_case_analysis 1 [get_ports {scan_en test_mode}]

# The top holds the partition's reset released while it shifts, since its own reset pin is held
set_case_analysis 1 [get_ports rst_n]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [get_ports {pcs_txd* pcs_txc*}]
set_load 0.010 [get_ports {scan_out* xbi_data* xbi_ctrl* xbi_qreq* xbo_credit* sid_req_* sid_end_* cfg_ack cfg_err cfg_rdata* evt_irq*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Half of the 40 ns period on each side of every port
set shifted_inputs [get_ports {scan_in* pcs_rxd* pcs_rxc* xbi_qgrant xbo_data* xbo_ctrl* sid_rsp_* ptp_time* ptp_cycles* cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -max 20.0 $shifted_inputs
set_input_delay {*}$outside -min 0.0 $shifted_inputs
set_output_delay {*}$outside -max 20.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
