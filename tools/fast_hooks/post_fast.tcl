# Run checks on the changed database

check_run {placement power_grid routed clocked timed limits}
