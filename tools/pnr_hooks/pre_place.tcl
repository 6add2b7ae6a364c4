# Layout tool settings before placement repair

set_extraction_rules_file $::platform_dir/rcx_patterns.rules
