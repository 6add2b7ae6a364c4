# Layout tool settings before the timing ECO

set_extraction_rules_file $::platform_dir/rcx_patterns.rules

# The router states again that it does not keep the LEF's density limits (DRT-9890).
check_run -allow DRT-9890

# Let setup repair spend more area for slack, because the outline is fixed and the core has room
set_opt_config -area_per_period 10
