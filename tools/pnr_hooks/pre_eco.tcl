# Layout tool settings before the timing ECO

set_extraction_rules_file $::platform_dir/rcx_patterns.rules

# The router states again that it does not keep the LEF's density limits (DRT-9890).
check_run -allow DRT-9890
