# tsn_switch hand-off views: timing at one corner a session, and the abstract in a session of its own
source [file dirname [info script]]/lib.tcl
source $::flow_root/flow/$::flow_block/setup.tcl

# The partitions' timing views of the same corner as the top's own cells
set corner $::env(FLOW_CORNER)
set ::env(FLOW_BLOCK_LIBS) [lmap lib [flow_env FLOW_BLOCK_LIBS {}] { regsub {\.slow\.lib$} $lib .$corner.lib }]
flow_load route $corner

if {[flow_env FLOW_VIEW timing] eq "abstract"} {
  write_abstract_lef $::flow_dir/$::flow_block.lef
  puts "views: abstract of the routed layout"
} else {
  set ::clock_tree_built 1
  flow_view_constraints
  set_propagated_clock [all_clocks]
  flow_wires

  # A view is written from extracted wires or not at all. Where the extractor refuses the layout
  # (shorts left by the router), the session stops here rather than fall back to estimates.
  extract_parasitics -ext_model_file $::flow_platform/rcx_patterns.rules
  write_spef $::flow_dir/top_views.$corner.spef
  read_spef $::flow_dir/top_views.$corner.spef

  flow_hook views
  write_timing_model -library_name ${::flow_block}_$corner $::flow_dir/$::flow_block.$corner.lib
  puts "views: $corner timing view from the routed layout"
}
