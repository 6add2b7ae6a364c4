# Run checks after the clock tree

check_run {placement power_grid clocked timed limits}
