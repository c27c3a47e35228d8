# laypnr: a partition's abstract, frozen (flow/tsn_port/views.tcl) and ECO (flow/eco.tcl): every layer
# closed inside the block, the real shapes kept within 5 um of its edge
write_abstract_lef -edge_detail 5 -bloat_factor 0 $::abstract_file
