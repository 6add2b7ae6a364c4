# Timing ECO on the routed block

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] fence_use.tcl]
set start [clock seconds]
set ::clock_tree_built 1
load_stage 7_route
run_hook pre_eco

proc misses {} {
  return [list setup [sta::worst_slack -max -corner slow] hold [sta::worst_slack -min -corner fast] \
    hold_slow [sta::worst_slack -min -corner slow] slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
}

# Pins of a net with the cell, place and orientation of each, to find the wires that an edit touched
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}

proc signal_nets {} {
  set nets {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Time the routed block on extracted wires
extract_for_timing $result_dir/7_route.spef
set before [misses]
puts "before the ECO: $before"
dict with before {
  set clean [expr {$setup >= 0 && $hold >= $eco_hold_margin && $hold_slow >= 0 && $slew == 0 && $capacitance == 0}]
}

# Repair each kind of miss that is left, then route again only the nets whose pins changed or moved
set touched 0
if {!$clean} {
  foreach net [signal_nets] {
    set old([$net getName]) [net_pins $net]
  }
  remove_fillers
  budget_region_tracks
  global_route -start_incremental
  dict with before {
    if {$slew > 0 || $capacitance > 0} {
      repair_design
    }
    if {$setup < 0} {
      repair_timing -setup -setup_margin $eco_setup_margin
    }
    if {$hold < $eco_hold_margin || $hold_slow < 0} {
      repair_timing -hold -hold_margin $eco_hold_margin
    }
  }
  detailed_placement
  foreach net [signal_nets] {
    set name [$net getName]
    if {![info exists old($name)] || $old($name) ne [net_pins $net]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  puts "ECO: $touched nets to route again"
  global_route -end_incremental
  set_thread_count $route_threads
  detailed_route -output_drc $report_dir/8_eco_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
  set_thread_count $thread_count
  filler_placement $fill_cells
  global_connect
  check_placement
}

# Save the database before extraction, which drops the router's patches
run_hook post_eco
save_stage 8_eco
write_def $result_dir/8_eco.def

# Report timing on the extracted wires of the result
extract_for_timing $result_dir/8_eco.spef
set after [misses]
puts "after the ECO: $after"
set drc_file [expr {$clean ? "$report_dir/7_route_drc.rpt" : "$report_dir/8_eco_drc.rpt"}]
set interface_slack [report_interface_paths $report_dir/8_eco_interface.txt]
stage_summary 8_eco [list eco_nets_rerouted $touched router_violations [router_violations $drc_file] \
  network_to_rank2_ps [format %.1f $interface_slack]]
stage_time eco $start
