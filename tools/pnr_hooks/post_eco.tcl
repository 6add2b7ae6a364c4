# Run checks after the timing ECO

check_run {placement power_grid routed clocked timed limits}
