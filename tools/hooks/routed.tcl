# laypnr: setup, hold and limits repaired on extracted wires after detailed routing; each round is
# routed and extracted again, and a round that loses is taken back
repair_routed_timing -extract_args [list -ext_model_file $::flow_platform/rcx_patterns.rules]
# laypnr: the router's rule check on the repaired routes, into the report that the stage counts
drt::check_drc -output_file $::flow_dir/route.drc.rpt
