# Run checks after the scan chains

check_run {placement power_grid clocked timed}
