# Run checks after the power grid

check_run power_grid
