# tsn_switch, scan shift mode

# Core clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.19 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock, asynchronous to clk, at the same shift rate
create_clock -name apb_clk -period 40.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.6 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_clk]

# Scan enable and test mode held high while shifting
set_case_analysis 1 [get_ports {scan_en test_mode}]

# The tester holds both resets released while it shifts, because test mode passes the reset pins
# straight to the registers
set_case_analysis 1 [get_ports {rst_n apb_rst_n}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [get_ports {pcs*_txd* pcs*_txc*}]
set_load 0.010 [get_ports {apb_prdata* apb_pready apb_pslverr irq scan_out*}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival apb_clk]

# Half of the 40 ns period on each side of every port, on the port's own clock
set core_inputs [get_ports {pcs*_rxd* pcs*_rxc* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29] scan_in[30] scan_in[31] scan_in[32] scan_in[33] scan_in[34] scan_in[35] scan_in[36] scan_in[37] scan_in[38] scan_in[39] scan_in[40] scan_in[41] scan_in[42] scan_in[43] scan_in[44] scan_in[45] scan_in[46] scan_in[47] scan_in[48] scan_in[49] scan_in[50] scan_in[51] scan_in[52] scan_in[53] scan_in[54] scan_in[55] scan_in[56] scan_in[57]}]
set core_outputs [get_ports {pcs*_txd* pcs*_txc* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29] scan_out[30] scan_out[31] scan_out[32] scan_out[33] scan_out[34] scan_out[35] scan_out[36] scan_out[37] scan_out[38] scan_out[39] scan_out[40] scan_out[41] scan_out[42] scan_out[43] scan_out[44] scan_out[45] scan_out[46] scan_out[47] scan_out[48] scan_out[49] scan_out[50] scan_out[51] scan_out[52] scan_out[53] scan_out[54] scan_out[55] scan_out[56] scan_out[57]}]
set bus_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[58]}]
set bus_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq scan_out[58]}]
set_input_delay {*}$core -max 20.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 20.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$bus -max 20.0 $bus_inputs
set_input_delay {*}$bus -min 0.0 $bus_inputs
set_output_delay {*}$bus -max 20.0 $bus_outputs
set_output_delay {*}$bus -min 0.0 $bus_outputs

# In the APB bridge the toggles pass sync_2ff, and the held request and response words have no reset,
# so only their skew against the toggle counts. One core period bounds it both ways, and hold is
# dropped because the two clocks have no phase relation.
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
