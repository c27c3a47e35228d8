# tsn_switch, functional mode

# Core clock
create_clock -name clk -period 6.4 [get_ports clk]
set_clock_uncertainty -setup 0.19 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock, asynchronous to clk
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.6 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_clk]

# Scan and test held low in functional use
set_case_analysis 0 [get_ports {scan_en test_mode}]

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

# PCS ports, with 65% of the core period outside each way
set_input_delay {*}$core -max 4.16 [get_ports {pcs*_rxd* pcs*_rxc*}]
set_input_delay {*}$core -min 0.0 [get_ports {pcs*_rxd* pcs*_rxc*}]
set_output_delay {*}$core -max 4.16 [get_ports {pcs*_txd* pcs*_txc*}]
set_output_delay {*}$core -min 0.0 [get_ports {pcs*_txd* pcs*_txc*}]

# APB3 slave
set_input_delay {*}$bus -max 9.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$bus -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$bus -max 9.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$bus -min 0.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Interrupt
set_output_delay {*}$bus -max 8.0 [get_ports irq]
set_output_delay {*}$bus -min 0.0 [get_ports irq]

# Scan chains 0 to 57 run on clk and chain 58 on apb_clk, with half of each period outside
set_input_delay {*}$core -max 3.2 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29] scan_in[30] scan_in[31] scan_in[32] scan_in[33] scan_in[34] scan_in[35] scan_in[36] scan_in[37] scan_in[38] scan_in[39] scan_in[40] scan_in[41] scan_in[42] scan_in[43] scan_in[44] scan_in[45] scan_in[46] scan_in[47] scan_in[48] scan_in[49] scan_in[50] scan_in[51] scan_in[52] scan_in[53] scan_in[54] scan_in[55] scan_in[56] scan_in[57]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29] scan_in[30] scan_in[31] scan_in[32] scan_in[33] scan_in[34] scan_in[35] scan_in[36] scan_in[37] scan_in[38] scan_in[39] scan_in[40] scan_in[41] scan_in[42] scan_in[43] scan_in[44] scan_in[45] scan_in[46] scan_in[47] scan_in[48] scan_in[49] scan_in[50] scan_in[51] scan_in[52] scan_in[53] scan_in[54] scan_in[55] scan_in[56] scan_in[57]}]
set_output_delay {*}$core -max 3.2 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29] scan_out[30] scan_out[31] scan_out[32] scan_out[33] scan_out[34] scan_out[35] scan_out[36] scan_out[37] scan_out[38] scan_out[39] scan_out[40] scan_out[41] scan_out[42] scan_out[43] scan_out[44] scan_out[45] scan_out[46] scan_out[47] scan_out[48] scan_out[49] scan_out[50] scan_out[51] scan_out[52] scan_out[53] scan_out[54] scan_out[55] scan_out[56] scan_out[57]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29] scan_out[30] scan_out[31] scan_out[32] scan_out[33] scan_out[34] scan_out[35] scan_out[36] scan_out[37] scan_out[38] scan_out[39] scan_out[40] scan_out[41] scan_out[42] scan_out[43] scan_out[44] scan_out[45] scan_out[46] scan_out[47] scan_out[48] scan_out[49] scan_out[50] scan_out[51] scan_out[52] scan_out[53] scan_out[54] scan_out[55] scan_out[56] scan_out[57]}]
set_input_delay {*}$bus -max 10.0 [get_ports {scan_in[58]}]
set_input_delay {*}$bus -min 0.0 [get_ports {scan_in[58]}]
set_output_delay {*}$bus -max 10.0 [get_ports {scan_out[58]}]
set_output_delay {*}$bus -min 0.0 [get_ports {scan_out[58]}]

# The resets are asynchronous and pass reset_sync before they release a register. Bound the raw reset's
# wire to one core period and drop its hold check, because the synchronizer decides the release cycle.
set_max_delay 6.4 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# In the APB bridge the toggles pass sync_2ff, and the held request and response words have no reset,
# so only their skew against the toggle counts. One core period bounds it both ways, and hold is
# dropped because the two clocks have no phase relation.
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# With scan_en held low, no register takes scan_in, and scan_out carries nothing that the chip uses.
# The partitions' timing views cannot see that case analysis, so their scan pins would be timed as
# data pins; these paths are cut in this mode only. The equivalence run, with scan_en at 0 and the
# scan outputs removed, shows that no other output depends on scan_in.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
