# Router set-up

# Let the placement estimates follow the extraction rules that sign-off uses
set_extraction_rules_file $::env(RCX_RULES)
