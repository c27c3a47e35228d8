# laypnr: the scan enable and test mode nets are under case analysis in the flow's SDC, and only
# -case_ports gives them a buffer tree
repair_design -case_ports -max_wire_length $::max_wire_length
