# SRAM clock gates on release 1.2

source [file join [file dirname [info script]] gate_settings.tcl]
source $repo_dir/flow/common.tcl
source $repo_dir/flow/stage_report.tcl
source $repo_dir/flow/fence_use.tcl
source [file join [file dirname [info script]] channel.tcl]
source [file join [file dirname [info script]] gates.tcl]
set start [clock seconds]
set ::clock_tree_built 1

# Read release 1.2's final database
load_libraries
read_db $release_dir/9_final.odb
load_timing
load_routing
run_hook pre_power
foreach corner [dict keys $corners] {
  read_spef -corner $corner $release_dir/9_final.spef
}
set banks [sram_banks]
set before [list setup [sta::worst_slack -max -corner slow] hold [sta::worst_slack -min -corner fast]]
set arrivals_before [macro_arrivals $banks]
set macro_before [macro_slacks $banks]
puts "before the change: $before"
set instances_before [llength [[block] getInsts]]
set boxes [monitor_boxes]

# Swap each bank's clock buffer for a clock gate in the sites beside it
set neighbours [row_neighbours [lmap bank [dict values $banks] {dict get $bank buffer}] [um 10.0]]
set edits {}
set removed_fillers {}
dict for {name bank} $banks {
  set buffer [dict get $bank buffer]
  set buffer_name [$buffer getName]
  lassign [$buffer getLocation] x y
  set gate [swap_in_gate $bank $gate_master $gate_tap]
  odb::dbInst_destroy $buffer
  set fillers [place_gate $gate $x $y [dict get $neighbours $y]]
  lappend removed_fillers {*}$fillers
  lassign [$gate getLocation] gate_x gate_y
  lappend edits [list $name $buffer_name [$gate getName] [dbu_um $gate_x] [dbu_um $gate_y] $fillers]
  puts [format "clock gate: %s replaces %s at %.3f %.3f um, %d fillers taken out" [$gate getName] $buffer_name \
    [dbu_um $gate_x] [dbu_um $gate_y] [llength $fillers]]
}

# Fill any sites that the buffers left, and connect the new cells' supply pins
filler_placement -prefix $gate_filler_prefix $fill_cells
global_connect
set added_fillers {}
foreach inst [[block] getInsts] {
  if {[string match ${gate_filler_prefix}* [$inst getName]]} {
    lappend added_fillers [$inst getName]
  }
}
check_placement
puts "clock gate: [llength $removed_fillers] fillers taken out, [llength $added_fillers] placed"

# Route the gates' nets again, with the network region's nets, as release 1.2 did. On a routed
# database the router cuts the region's budget from the tracks that the kept wires leave, so the
# region's nets are taken off too and get the budget of the whole capacity.
set touched {}
dict for {name bank} $banks {
  foreach key {clock_out enable test_enable} {
    dict set touched [[dict get $bank $key] getName] [dict get $bank $key]
  }
  set tap [tap_net $bank $gate_tap]
  dict set touched [$tap getName] $tap
}
set region_nets {}
foreach entry [nets_in_region] {
  set net [lindex $entry 0]
  if {![dict exists $touched [$net getName]]} {
    lappend region_nets $entry
  }
}
puts "clock gate: [dict size $touched] nets of the gates and [llength $region_nets] nets of the network region to route again"
budget_region_tracks
global_route -start_incremental
foreach net [concat [dict values $touched] [lmap entry $region_nets {lindex $entry 0}]] {
  set wire [$net getWire]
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
puts "clock gate: global route overflow $overflow tracks"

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
set expected [expr {$instances_before - [llength $removed_fillers] + [llength $added_fillers]}]
if {[llength [[block] getInsts]] != $expected} {
  error "the instance count is [llength [[block] getInsts]], not $expected"
}

# Check that the opening is still clear of signal wires
set left [nets_in_opening $boxes]
if {[llength $left] > 0} {
  error "[llength $left] signal nets reach into the opening, first [[lindex $left 0 0] getName] on [lindex $left 0 1] um"
}

# Give M8 and M9 the resistance of the extraction rules, which the platform leaves out
dict for {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

# Write the database, DEF and netlist before extraction
run_hook post_power
save_stage 9_final
write_def $result_dir/9_final.def
write_verilog -remove_cells $physical_only_cells $result_dir/9_final.v

# Write the abstract with the keep-out and the channel open, as release 1.2's
set lef_file $result_dir/9_final.lef
write_abstract_lef -bloat_occupied_layers $lef_file
open_abstract $lef_file $boxes

# Time the result on its extracted wires
extract_for_timing $result_dir/9_final.spef
set after [list setup [sta::worst_slack -max -corner slow] hold [sta::worst_slack -min -corner fast]]
set arrivals_after [macro_arrivals $banks]
set macro_after [macro_slacks $banks]
puts "after the change: $after"
set interface_slack [report_interface_paths $report_dir/eco_interface.txt]

# Report the cells swapped, the nets routed again and the shift of each macro clock
set out [open $report_dir/sram_clock_gates.txt w]
puts $out "gate_master $gate_master"
puts $out "gate_tap $gate_tap"
puts $out "cells_added [expr {[llength $edits] + [llength $added_fillers]}]"
puts $out "cells_removed [expr {[llength $edits] + [llength $removed_fillers]}]"
puts $out "gates_added [llength $edits]"
puts $out "buffers_removed [llength $edits]"
puts $out "fillers_removed [llength $removed_fillers]"
puts $out "fillers_added [llength $added_fillers]"
puts $out "nets_rerouted [expr {[dict size $touched] + [llength $region_nets]}]"
puts $out "gate_nets_rerouted [dict size $touched]"
puts $out "region_nets_rerouted [llength $region_nets]"
puts $out "overflow_tracks $overflow"
puts $out "router_violations [router_violations $report_dir/eco_drc.rpt]"
dict for {name value} $before {
  puts $out [format "before_%s_ps %.1f" $name $value]
}
dict for {name value} $after {
  puts $out [format "after_%s_ps %.1f" $name $value]
}
foreach label {hold_in hold_out setup_in setup_out} value_before $macro_before value_after $macro_after {
  puts $out [format "macro_%s_ps %.1f %.1f" $label $value_before $value_after]
}
puts $out [format "network_to_rank2_ps %.1f" $interface_slack]
foreach edit $edits {
  lassign $edit name buffer_name gate_name x y fillers
  set shifts {}
  foreach corner [dict keys $corners] {
    foreach side {0 1} {
      lappend shifts [format %.1f [expr {[lindex [dict get $arrivals_after $name $corner] $side] - \
        [lindex [dict get $arrivals_before $name $corner] $side]}]]
    }
  }
  puts $out [format "bank %s removed %s added %s at %.3f %.3f clock_shift_ps %s fillers %s" $name $buffer_name \
    $gate_name $x $y [join $shifts /] [join $fillers ,]]
}
puts $out "fillers_placed [join $added_fillers ,]"
dict for {name net} $touched {
  puts $out "net $name [$net getSigType] gate"
}
foreach entry $region_nets {
  lassign $entry net shape
  puts $out "net [$net getName] [$net getSigType] region $shape"
}
close $out
puts "clock gate: wrote $report_dir/sram_clock_gates.txt"
stage_summary 9_final [list eco_nets_rerouted [expr {[dict size $touched] + [llength $region_nets]}] \
  router_violations [router_violations $report_dir/eco_drc.rpt] network_to_rank2_ps [format %.1f $interface_slack]]
stage_time sram_clock_gates $start
