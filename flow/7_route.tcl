# Routing

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] fence_use.tcl]
set start [clock seconds]
set ::clock_tree_built 1
load_stage 6_cts
run_hook pre_route

# Route no net to lay out the router's gcell grid, and give the network's region its budget
global_route -skip_large_fanout_nets 0 -allow_congestion
budget_region_tracks

# Route globally, with the crowded gcells in a report
set guide_file $result_dir/7_route.guide
set congestion_file $report_dir/7_route_congestion.rpt
file delete -force $congestion_file
global_route -allow_congestion -congestion_report_file $congestion_file -guide_file $guide_file

# Repair timing on the global routes, and route the changed nets again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
tee -file $report_dir/7_global_route.log [list global_route -end_incremental -allow_congestion \
  -congestion_report_file $congestion_file -guide_file $guide_file -verbose]
global_connect

# Keep the global route and the router's usage and capacity of every gcell edge, and
# count the overflow from them
save_stage 7_global_route
set overflow [write_route_grid $report_dir/7_route_grid.csv]

# Judge the global route: overflow, fence guide count and timing
estimate_parasitics -global_routing
set out [open $report_dir/7_global_route.txt w]
set fence_use [fence_track_use $guide_file [list stdout $out]]
set setup_slack [sta::worst_slack -max -corner slow]
set hold_slack [sta::worst_slack -min -corner fast]
set interface_slack [report_interface_paths $report_dir/7_global_route_interface.txt]
foreach channel [list stdout $out] {
  puts $channel "overflow_tracks $overflow"
  puts $channel [format "wns_ps %.1f" $setup_slack]
  puts $channel [format "tns_ps %.1f" [sta::total_negative_slack -max -corner slow]]
  puts $channel [format "hold_fast_ps %.1f" $hold_slack]
  puts $channel [format "network_to_rank2_ps %.1f" $interface_slack]
}
close $out
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack > $report_dir/7_global_route_paths.txt

# Start detailed routing only with no overflow and setup within reach of repair
set reasons {}
if {$overflow > 0} {
  lappend reasons "$overflow tracks of overflow"
}
if {$setup_slack < -$route_setup_reach} {
  lappend reasons [format "setup slack %.1f ps" $setup_slack]
}
if {[llength $reasons] > 0} {
  if {[env_or ROUTE_ANYWAY 0]} {
    puts "WARNING detailed routing goes on despite [join $reasons {, }]"
  } else {
    error "global route not ready for detailed routing: [join $reasons {, }]"
  }
}

# Route in detail on M2 to M7, leaving M8 and M9 to the supplies
set_thread_count $route_threads
detailed_route -output_drc $report_dir/7_route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
set_thread_count $thread_count

# Check antennas. The kit's technology LEF states no antenna rules and the library has no diode,
# so any violation here stops the stage.
set antenna_violations [check_antennas -report_file $report_dir/7_route_antennas.txt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations after detailed routing"
}

# Fill the rows, so that every well is continuous, and connect the fillers' rails
filler_placement $fill_cells
global_connect
check_placement

# Save the routed database before extraction, which drops the router's patches
run_hook post_route
save_stage 7_route
write_def $result_dir/7_route.def

# Report timing on extracted wires
extract_for_timing $result_dir/7_route.spef
stage_summary 7_route [list overflow_tracks $overflow fence_guide_use [format %.4f $fence_use] \
  router_violations [router_violations $report_dir/7_route_drc.rpt] antenna_violations $antenna_violations]
stage_time route $start
