# Run checks after routing

# Limits are left to the ECO stage, which repairs what routing left over them.
check_run {placement power_grid routed clocked timed}
