source [file dirname [info script]]/../lib.tcl
source [file dirname [info script]]/setup.tcl

# One corner a session, so that the view holds that corner's delays alone
set corner $::env(FLOW_CORNER)
flow_load place $corner
flow_view_constraints
flow_wires
estimate_parasitics -placement
write_timing_model -library_name tsn_port_$corner $::flow_dir/tsn_port.$corner.lib
