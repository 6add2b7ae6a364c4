# Placement repair

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
set start [clock seconds]
load_stage 4_scan
run_hook pre_place

# Legalize the scan cells
detailed_placement

# Repair limits, then setup at the slow corner
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
optimize_mirroring
check_placement
global_connect

# Report area, cells and timing in func at the slow corner
estimate_parasitics -placement
stage_summary 5_place

run_hook post_place
save_stage 5_place
write_def $result_dir/5_place.def
stage_time place $start
