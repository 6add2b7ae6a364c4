# Layout tool settings before global placement

# Estimate wires from the kit's extraction rules, so that timing-driven placement foretells extraction
set_extraction_rules_file $::platform_dir/rcx_patterns.rules
