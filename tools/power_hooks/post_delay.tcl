# Run checks on the database that the gate reading times

check_run {placement routed clocked timed}
