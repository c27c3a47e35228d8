# laypnr: estimates that follow the kit's extraction rules
set_extraction_rules_file $::flow_platform/rcx_patterns.rules
