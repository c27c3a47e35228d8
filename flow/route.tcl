# Routing stage shared by the levels: global route, repair on its wires, antennas, detailed route, fill.
# A global route that overflows by more than the level's limit is saved and reported, and detailed
# routing is left out, since it cannot finish on it.

flow_load_corners cts
set ::clock_tree_built 1
flow_constraints
set_propagated_clock [all_clocks]
flow_wires
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dl* sg13g2_antennanp}

# Capacity held back per layer, set by each level
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set congestion $::flow_dir/route.congestion.rpt
file delete -force $congestion
global_route -allow_congestion -congestion_report_file $congestion
estimate_parasitics -global_routing

# Repair on the global routes, both corners, then the routes again for what moved
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental
repair_antennas -ratio_margin 30
flow_save groute
flow_report groute

# Overflow as the congestion report gives it, in tracks over capacity
proc route_overflow {file} {
  if {![file exists $file]} { return 0 }
  set handle [open $file]
  set total 0
  foreach line [split [read $handle] \n] {
    if {[regexp {congestion:(\d+)} $line -> tracks]} { incr total $tracks }
  }
  close $handle
  return $total
}
set overflow [route_overflow $congestion]
set summary [open $::flow_dir/route.result.txt w]
puts $summary "global overflow $overflow"
if {$overflow > $route_overflow_limit} {
  puts $summary "detailed route not run"
  close $summary
  puts "route: global route overflows by $overflow tracks; detailed routing left out"
  return
}

# A router that stops (no access point to a pin, for one) leaves the level at its global routes, as
# an overflow does, with the router's message as the reason
if {[catch {detailed_route -output_drc $::flow_dir/route.drc.rpt -droute_end_iter 64 -verbose 0} message]} {
  puts $summary "detailed route not run"
  puts $summary "reason: [lindex [split $message \n] 0]"
  close $summary
  puts "route: the detailed router stopped: $message"
  return
}

# Router violations, as the report that the stage counts gives them
proc route_violations {} {
  set count 0
  set handle [open $::flow_dir/route.drc.rpt]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr count }
  }
  close $handle
  return $count
}

# Timing repair on extracted wires, where the router offers it, and only on clean routes: the
# extractor refuses a layout with shorts. The hook then checks the rules again.
if {[route_violations] == 0} {
  flow_hook routed
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
flow_save route
puts $summary "drc violations [route_violations]"

# The timer sees the extracted wires only once they are read back as SPEF. Where the extractor refuses
# the layout, the report stays on the global-route estimates and the summary says so.
if {[catch {
  extract_parasitics -ext_model_file $::flow_platform/rcx_patterns.rules
  write_spef $::flow_dir/route.spef
  read_spef $::flow_dir/route.spef
} message]} {
  puts $summary "timing on global-route estimates: [lindex [split $message \n] 0]"
  estimate_parasitics -global_routing
}
close $summary
flow_report route
