# Run checks after global placement

# Scan pins are still open here, so untimed ends are left to the scan stage.
check_run clocked
