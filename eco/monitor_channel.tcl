# Monitor channel on the signed-off block

source [file join [file dirname [info script]] settings.tcl]
source $repo_dir/flow/common.tcl
source $repo_dir/flow/stage_report.tcl
source $repo_dir/flow/fence_use.tcl
source [file join [file dirname [info script]] channel.tcl]
set start [clock seconds]
set ::clock_tree_built 1

# Read release 1.1's final database
load_libraries
read_db $release_dir/9_final.odb
load_timing
load_routing
run_hook pre_monitor
foreach corner [dict keys $corners] {
  read_spef -corner $corner $release_dir/9_final.spef
}
set before [list setup [sta::worst_slack -max -corner slow] hold [sta::worst_slack -min -corner fast]]
puts "before the change: $before"
set instances_before [llength [[block] getInsts]]

# Find the opening and check its tracks
set boxes [monitor_boxes]
lassign $boxes keepout_box channel_box
set channel_tracks [check_channel_tracks $channel_box]

# Find the signal nets that reach into the opening on M6 or M7
set crossing [nets_in_opening $boxes]
set clock_nets {}
foreach entry $crossing {
  lassign $entry net shape
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
  }
}
puts "channel: [llength $crossing] signal nets reach into the opening on M6 or M7, [llength $clock_nets] of them clock nets"

# Find the nets with wires on M4 to M6 in the network region. Release 1.1's ECO stage routed
# some of them again after the region was judged, under a budget that the router cut from the
# tracks that the other wires left, and they crowd a few gcells over the limit. Routed again
# with every other wire there taken off, they get the budget of the whole capacity.
set region_nets {}
foreach entry [nets_in_region] {
  if {[lsearch -exact -index 0 $crossing [lindex $entry 0]] < 0} {
    lappend region_nets $entry
  }
}
puts "channel: [llength $region_nets] more nets have wires on [join $fence_layers {, }] in the network region"

# Cut the straps over the opening and block M6 and M7 there
set strap_lines [cut_straps $boxes]
block_opening $boxes
puts "channel: [llength $strap_lines] strap and via edits"

# Take the wires of both sets of nets off and route them again under the network region's budget.
# On a routed database the router cuts the budget's share of the tracks that the other wires
# leave, so the region's M4 to M6 edges, with no wire left on them, keep floor(0.85 C) tracks.
budget_region_tracks
global_route -start_incremental
foreach entry [concat $crossing $region_nets] {
  set wire [[lindex $entry 0] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Keep the database that the incremental route starts from, on which the track-use measure
# reads the budget's cut
write_db $result_dir/eco_start.odb
set guide_file $result_dir/9_final.guide
set congestion_file $report_dir/eco_route_congestion.rpt
file delete -force $congestion_file
tee -file $report_dir/eco_global_route.log [list global_route -end_incremental -allow_congestion \
  -congestion_report_file $congestion_file -guide_file $guide_file -verbose]
set overflow [write_route_grid $report_dir/eco_route_grid.csv]
puts "channel: global route overflow $overflow tracks"

# Route the nets in detail on M2 to M7
set_thread_count $route_threads
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
set_thread_count $thread_count
set antenna_violations [check_antennas -report_file $report_dir/eco_antennas.txt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations after the change's routing"
}
check_placement
if {[llength [[block] getInsts]] != $instances_before} {
  error "the instance count moved from $instances_before to [llength [[block] getInsts]]"
}

# Check that no signal wire is left in the opening
set left [nets_in_opening $boxes]
if {[llength $left] > 0} {
  error "[llength $left] signal nets still reach into the opening, first [[lindex $left 0 0] getName] on [lindex $left 0 1] um"
}

# Give M8 and M9 the resistance of the extraction rules, which the platform leaves out
dict for {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

# Write the database, DEF and netlist before extraction
run_hook post_monitor
save_stage 9_final
write_def $result_dir/9_final.def
write_verilog -remove_cells $physical_only_cells $result_dir/9_final.v

# Write the abstract and open the keep-out and the channel in it
set lef_file $result_dir/9_final.lef
write_abstract_lef -bloat_occupied_layers $lef_file
open_abstract $lef_file $boxes

# Time the result on its extracted wires
extract_for_timing $result_dir/9_final.spef
set after [list setup [sta::worst_slack -max -corner slow] hold [sta::worst_slack -min -corner fast]]
puts "after the change: $after"
set interface_slack [report_interface_paths $report_dir/eco_interface.txt]

# Report the nets rerouted and the straps cut
set out [open $report_dir/monitor_channel.txt w]
puts $out [format "keepout_um %.3f %.3f %.3f %.3f" {*}[lmap value $keepout_box {dbu_um $value}]]
puts $out [format "channel_um %.3f %.3f %.3f %.3f" {*}[lmap value $channel_box {dbu_um $value}]]
puts $out "channel_m7_tracks $channel_tracks"
puts $out "nets_rerouted [expr {[llength $crossing] + [llength $region_nets]}]"
puts $out "channel_nets_rerouted [llength $crossing]"
puts $out "region_nets_rerouted [llength $region_nets]"
puts $out "clock_nets_rerouted [llength $clock_nets]"
puts $out "strap_edits [llength $strap_lines]"
puts $out "overflow_tracks $overflow"
puts $out "router_violations [router_violations $report_dir/eco_drc.rpt]"
dict for {name value} $before {
  puts $out [format "before_%s_ps %.1f" $name $value]
}
dict for {name value} $after {
  puts $out [format "after_%s_ps %.1f" $name $value]
}
puts $out [format "network_to_rank2_ps %.1f" $interface_slack]
foreach line $strap_lines {
  puts $out $line
}
foreach entry $crossing {
  lassign $entry net shape
  puts $out "net [$net getName] [$net getSigType] channel $shape"
}
foreach entry $region_nets {
  lassign $entry net shape
  puts $out "net [$net getName] [$net getSigType] region $shape"
}
close $out
puts "channel: wrote $report_dir/monitor_channel.txt"
stage_summary 9_final [list eco_nets_rerouted [expr {[llength $crossing] + [llength $region_nets]}] router_violations [router_violations $report_dir/eco_drc.rpt] \
  network_to_rank2_ps [format %.1f $interface_slack]]
stage_time monitor_channel $start
