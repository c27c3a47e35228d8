source [file dirname [info script]]/../lib.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../scan.tcl

flow_load pdn
flow_constraints
flow_wires
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dl* sg13g2_antennanp}

# First placement, then chains by location and a second one with them
global_placement -density $place_density -timing_driven
scan_insert_chains
flow_hook place
global_placement -density $place_density -incremental -timing_driven

# A buffer on every port, so that the timing views and the sign-off see a cell at each pin, then
# legal placement after repair of slews, loads and fanout, then of setup at the slow corner
buffer_ports -inputs -outputs
estimate_parasitics -placement
if {![flow_hook repair]} { repair_design }
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

flow_save place
estimate_parasitics -placement
flow_report place

