source [file dirname [info script]]/../lib.tcl
source [file dirname [info script]]/setup.tcl

# The routed layout, or the global routes where detailed routing was left out
set handle [open $::flow_dir/route.result.txt]
set summary [read $handle]
close $handle
set stage [expr {[string match "*detailed route not run*" $summary] ? "groute" : "route"}]

# One corner a session, so that the view holds that corner's delays alone
set corner $::env(FLOW_CORNER)
flow_load $stage $corner
set ::clock_tree_built 1
flow_view_constraints
set_propagated_clock [all_clocks]
flow_wires
# Extracted wires reach the timer only through SPEF. Without that the views held no wire at all:
# the clock tree's latency read 0.85 ns where the flat timing found 1.5 ns to the PCS registers.
if {$stage eq "route"} {
  extract_parasitics -ext_model_file $::flow_platform/rcx_patterns.rules
  write_spef $::flow_dir/views.$corner.spef
  read_spef $::flow_dir/views.$corner.spef
} else {
  estimate_parasitics -placement
}
flow_hook views
write_timing_model -library_name tsn_port_$corner $::flow_dir/tsn_port.$corner.lib
# The abstract closes every layer inside the block and keeps the real shapes within 5 um of its edge.
# Closed up to the edge, it made the top's router reach the PCS pins by detours over the partitions,
# and the top's global route overflowed by 59,196 tracks, against 32,699 with the edge kept open.
# The shapes near the edge are kept as drawn: grown to merge, the wires from the PCS pins formed one
# blockage 0.32 um from the edge along all of them, and the top's wires into the pins broke spacing
# at 47 of them.
if {$corner eq "slow"} {
  set ::abstract_file $::flow_dir/tsn_port.lef
  if {![flow_hook abstract]} { error "views: no abstract hook in [flow_env FLOW_HOOKS {}]" }
}
puts "views: $corner timing view from the $stage layout"
