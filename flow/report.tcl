# Timing of a level's last layout stage at one corner, in a session of its own
source [file dirname [info script]]/lib.tcl
source $::flow_root/flow/$::flow_block/setup.tcl

# The routing stage reports with both corners loaded, for its hold repair. On the same routed top that
# session read the slow corner up to 0.8 ns worse than a session that holds the slow corner alone, in
# the partitions' arcs and in every gate, while the sign-off times one corner at a time. The figures
# that the checks judge come from here.
set corner $::env(FLOW_CORNER)
set handle [open $::flow_dir/route.result.txt]
set result [read $handle]
close $handle
set stage [expr {[string match "*detailed route not run*" $result] ? "groute" : "route"}]

flow_load $stage $corner
set ::clock_tree_built 1
flow_constraints
set_propagated_clock [all_clocks]
flow_wires

# Extracted wires where the routing stage wrote them for this layout, else placement estimates
if {$stage eq "route" && ![string match "*timing on global-route estimates*" $result]} {
  read_spef $::flow_dir/route.spef
  set wires "extracted"
} else {
  estimate_parasitics -placement
  set wires "placement estimates"
}

set out $::flow_dir/final.$corner
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $out.setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 > $out.hold.txt
report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 -format end > $out.ends.txt
report_worst_slack -max -digits 3 > $out.summary.txt
report_worst_slack -min -digits 3 >> $out.summary.txt
report_tns -digits 3 >> $out.summary.txt
set handle [open $out.summary.txt a]
puts $handle "stage $stage, $corner corner, wires $wires"
close $handle
