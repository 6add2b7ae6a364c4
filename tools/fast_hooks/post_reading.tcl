# Run checks on the database that the reading times

check_run {placement power_grid routed clocked timed limits}
