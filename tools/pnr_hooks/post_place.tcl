# Run checks after placement repair

check_run {placement power_grid clocked timed}
