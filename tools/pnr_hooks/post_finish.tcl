# Run checks on the final database

# Antennas are left out, because the kit's LEF has no antenna rules to check them by.
check_run {placement power_grid routed clocked timed limits}
