# tsn_port, functional mode

# Core clock
create_clock -name clk -period 6.4 [get_ports clk]
set_clock_uncertainty -setup 0.19 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Scan and test held low in functional use
set_case_analysis 0 [get_ports {scan_en test_mode}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [get_ports {pcs_txd* pcs_txc*}]
set_load 0.010 [get_ports scan_out*]

# Outputs to the top cross up to 2 mm of its strip, to the lookup at the centre or to another port's
# crossbar lane. Sized for a 10 fF load, their drivers gave 5 to 6 ns from our clock pin there.
set_load 0.100 [get_ports {xbi_data* xbi_ctrl* xbi_qreq* xbo_credit* sid_req_* sid_end_* cfg_ack cfg_err cfg_rdata* evt_irq*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PCS words keep the top's 65% of the period (4.16 ns) each way, plus 50 ps for the buffer at the die's
# pin and the wire of about 40 um up to our south edge
set_input_delay {*}$outside -max 4.21 [get_ports {pcs_rxd* pcs_rxc*}]

# The top launches the PCS words from its mean arrival with a hold budget of 0, and the buf_4 under each
# die pin (0.043 ns at least, fast corner, early derate) drives under 40 um of wire to our pin. Flat
# timing at the fast corner brought them to port 3's pins 0.023 ns before its mean register arrival, the
# earliest of the four partitions, so they arrive at least 0.020 ns after our mean, and 0.0 keeps that.
set_input_delay {*}$outside -min 0.0 [get_ports {pcs_rxd* pcs_rxc*}]
set_output_delay {*}$outside -max 4.21 [get_ports {pcs_txd* pcs_txc*}]
set_output_delay {*}$outside -min 0.0 [get_ports {pcs_txd* pcs_txc*}]

# Every other port runs from a register here to a register in the top, or back, so the 6.4 ns are split
# evenly and each side gets 3.2 ns for its clock-to-output, wires and setup
set registered_inputs [get_ports {scan_in* xbi_qgrant xbo_data* xbo_ctrl* ptp_time* ptp_cycles* cfg_req cfg_write cfg_addr* cfg_wdata*}]
set registered_outputs [get_ports {scan_out* xbi_data* xbi_ctrl* xbi_qreq* xbo_credit* sid_req_* sid_end_* cfg_ack cfg_err cfg_rdata* evt_irq*}]
set_input_delay {*}$outside -max 3.2 $registered_inputs
set_input_delay {*}$outside -min 0.0 $registered_inputs
set_output_delay {*}$outside -max 3.2 $registered_outputs
set_output_delay {*}$outside -min 0.0 $registered_outputs

# The lookup response steers the FIFO head in the cycle it arrives, and the reset fans out to every
# register here. The top drives the response from registers at the centre of its strip, which a
# buffered wire leaves in about 1 ns, and the reset from a register beside us, so it takes 2.0 ns of
# these and we take the rest.
set_input_delay {*}$outside -max 2.0 [get_ports {rst_n sid_rsp_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n sid_rsp_*}]

# The lookup request feeds the top's arbiter, displacement table and index in one cycle, beside the
# tables, so we keep only 1.5 ns for our register, its output buffer and the wire to the pin, and the
# top takes 4.9 ns. At 2.0 ns our path filled its budget with a chain of small buffers (1.9 ns from the
# register to the pin) and the top missed by 1.3 to 1.7 ns after its tree.
set_output_delay {*}$outside -max 4.9 [get_ports sid_req_*]
