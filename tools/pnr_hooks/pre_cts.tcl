# Layout tool settings before the clock tree

set_extraction_rules_file $::platform_dir/rcx_patterns.rules

# The constraints are read again once the tree is built. Their first set_input_delay on
# scan_en then replaces both delays of the first reading, and the next line adds the second.
check_run -allow STA-9738

# Let setup repair spend more area for slack, because the outline is fixed and the core has room
set_opt_config -area_per_period 10
