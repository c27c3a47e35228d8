# laypnr: the router's rule check of the loaded routes, which routes nothing, into the report that the
# top's ECO reads for the nets that meet the partitions' ECO edges
detailed_route -check_only -output_drc $::eco_edge_report -verbose 0
