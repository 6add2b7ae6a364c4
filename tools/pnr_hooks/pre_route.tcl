# Layout tool settings before routing

set_extraction_rules_file $::platform_dir/rcx_patterns.rules

# The technology LEF gives density limits for M5 and Pad, which the router does not keep and
# says so with DRT-9890. Density is a matter for the layout checks, not for routing.
check_run -allow DRT-9890

# The kit's LEF states no antenna rules, so the antenna check has nothing to hold the nets to (ANT-9700).
check_run -allow ANT-9700

# Let setup repair spend more area for slack, because the outline is fixed and the core has room
set_opt_config -area_per_period 10
