# laypnr: estimates that follow the updated extraction rules
set_extraction_rules_file $::eco_rules
