# Congestion of the placed design

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] fence_use.tcl]
set start [clock seconds]
load_stage 5_place
run_hook pre_congestion

# Route no net to lay out the gcell grid, and give the network's region its budget
global_route -skip_large_fanout_nets 0 -allow_congestion
budget_region_tracks

# Route a copy of the placement and keep the guides and the router's gcell grid
set guide_file $result_dir/congestion.guide
tee -file $report_dir/congestion_global_route.log [list global_route -allow_congestion \
  -congestion_report_file $report_dir/congestion_overflow.rpt -guide_file $guide_file -verbose]
set overflow [write_route_grid $report_dir/congestion_grid.csv]

# Count the overflow and the fence's guides
set out [open $report_dir/congestion.txt w]
fence_track_use $guide_file [list stdout $out]
foreach channel [list stdout $out] {
  puts $channel "overflow_tracks $overflow"
}
close $out

run_hook post_congestion
stage_time congestion $start
