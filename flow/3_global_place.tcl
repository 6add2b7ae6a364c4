# Global placement

source [file join [file dirname [info script]] common.tcl]
set start [clock seconds]
load_stage 2_power
run_hook pre_global_place

# Place for timing and routability together
global_placement -timing_driven -routability_driven -density $place_density

# Report the estimate before the scan chains exist
estimate_parasitics -placement
report_worst_slack -max
report_tns

run_hook post_global_place
save_stage 3_global_place
stage_time global_place $start
