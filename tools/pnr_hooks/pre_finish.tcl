# Layout tool settings before the final stage

set_extraction_rules_file $::platform_dir/rcx_patterns.rules
