source [file dirname [info script]]/../lib.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../clock.tcl

flow_load_corners place
flow_constraints
flow_wires
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dl* sg13g2_antennanp}

# Register trees of both clocks, with the SRAMs left out; the kit's fanout limit of 8 binds the leaf
# clusters. The partitions' clock pins are sinks whose views give their own insertion delay.
set port_net [[[ord::get_db_block] findBTerm clk] getNet]
clock_detach_srams
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.10
flow_hook cts

# SRAM branch from the port, ahead of the register leaves
clock_tap_srams $port_net sg13g2_buf_8
repair_clock_nets
detailed_placement

# Port budgets now count from the tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 3 > $::flow_dir/cts.latency.txt
clock_report_sram_lead $::flow_dir/cts.sram_lead.txt

# Slews, loads and long wires again, since the tree's buffers moved cells: at the top a NOR4 was left
# driving 0.18 pF across the strip (12 ns), and setup repair gave up on a miss of that size. Then setup,
# then hold without delay cells.
estimate_parasitics -placement
if {![flow_hook repair]} { repair_design }
detailed_placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

flow_save cts
estimate_parasitics -placement
flow_report cts
