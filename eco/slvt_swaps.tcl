# Vt swaps for the 1.125 GHz grade

source [file join [file dirname [info script]] fast_settings.tcl]
source $repo_dir/flow/common.tcl
source $repo_dir/flow/stage_report.tcl
source [file join [file dirname [info script]] channel.tcl]
source [file join [file dirname [info script]] swaps.tcl]
set start [clock seconds]
set ::clock_tree_built 1

# Read release 1.3's final database with its extraction, timed at the grade's clocks
load_libraries
read_db $release_dir/9_final.odb
load_timing
load_routing
run_hook pre_fast
foreach corner [dict keys $corners] {
  read_spef -corner $corner $release_dir/9_final.spef
}
set before [path_figures [failing_paths 0.0]]
set hold_before [list [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
lassign [slvt_count] slvt_before cells
puts [format "before the change: WNS %.1f ps, TNS %.2f ns, %d failing endpoints, hold %.2f ps at SS and %.2f ps at FF" \
  [dict get $before wns] [expr {[dict get $before tns] / 1000.0}] [dict get $before failing] {*}$hold_before]
puts [format "before the change: %d of %d cells SLVT" $slvt_before $cells]
set instances_before [llength [[block] getInsts]]
set boxes [monitor_boxes]

# Swap in batches, the cells with the largest expected gain first. A cell's score is the delay
# that its swap is expected to save on each failing path through it, at most the path's miss.
set swapped {}
set refused {}
for {set batch 1} {$batch <= $swap_batches} {incr batch} {
  set paths [failing_paths $swap_setup_target]
  if {[llength $paths] == 0} {
    break
  }
  set scores {}
  set candidates {}
  foreach path $paths {
    set deficit [expr {$swap_setup_target - [get_property $path slack]}]
    set previous_arrival ""
    foreach point [lrange [get_property $path points] 1 end] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "output" && $previous_arrival ne ""} {
        set inst [pin_inst $pin]
        set name [$inst getName]
        set twin [slvt_twin [$inst getMaster]]
        if {$twin ne "" && ![dict exists $refused $name]} {
          set gain [expr {min($swap_gain * ($arrival - $previous_arrival), $deficit)}]
          if {[dict exists $scores $name]} {
            set gain [expr {$gain + [dict get $scores $name]}]
          }
          dict set scores $name $gain
          dict set candidates $name [list $inst $twin $pin]
        }
      }
      set previous_arrival $arrival
    }
  }
  if {[dict size $scores] == 0} {
    puts "swaps: no LVT cell left on the [llength $paths] failing paths"
    break
  }

  # Swap the best share of the candidates, within the SLVT limit
  set ranked [lsort -real -decreasing -stride 2 -index 1 $scores]
  set count [expr {max($swap_batch_min, int($swap_batch_share * [dict size $scores]))}]
  set room [expr {int($slvt_max_share * $cells) - $slvt_before - [dict size $swapped]}]
  if {$room <= 0} {
    puts "swaps: the SLVT limit of [expr {int($slvt_max_share * $cells)}] cells is reached"
    break
  }
  set count [expr {min($count, $room)}]
  set chosen [lrange [dict keys $ranked] 0 [expr {$count - 1}]]
  foreach name $chosen {
    lassign [dict get $candidates $name] inst twin pin
    dict set swapped $name [list $inst [$inst getMaster] $batch [unit_of $name]]
    $inst swapMaster $twin
  }

  # Take back each swap that leaves a hold path through its cell below the floor, and try that
  # cell no more
  set taken_back 0
  while {1} {
    set low {}
    foreach name $chosen {
      if {![dict exists $swapped $name]} {
        continue
      }
      set pin [lindex [dict get $candidates $name] 2]
      set slack [cell_hold_slack [output_pins $pin]]
      if {$slack < $swap_hold_floor} {
        lappend low $name $slack
      }
    }
    if {[llength $low] == 0} {
      break
    }
    foreach {name slack} $low {
      lassign [dict get $swapped $name] inst master
      $inst swapMaster $master
      dict unset swapped $name
      dict set refused $name $slack
      incr taken_back
    }
  }
  set figures [path_figures [failing_paths 0.0]]
  puts [format "swaps: batch %d, %d candidates on %d paths, %d swapped, %d taken back for hold, WNS %.1f ps, TNS %.3f ns, %d failing" \
    $batch [dict size $scores] [llength $paths] [llength $chosen] $taken_back [dict get $figures wns] \
    [expr {[dict get $figures tns] / 1000.0}] [dict get $figures failing]]
}

# Check the placement, which the swaps keep
check_placement
if {[llength [[block] getInsts]] != $instances_before} {
  error "the instance count is [llength [[block] getInsts]], not $instances_before"
}

# Give M8 and M9 the resistance of the extraction rules, which the platform leaves out
dict for {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

# Write the database, DEF and netlist before extraction
run_hook post_fast
save_stage 9_final
write_def $result_dir/9_final.def
write_verilog -remove_cells $physical_only_cells $result_dir/9_final.v

# Write the abstract with the keep-out and the channel open, as release 1.3's
set lef_file $result_dir/9_final.lef
write_abstract_lef -bloat_occupied_layers $lef_file
open_abstract $lef_file $boxes

# Time the result on its extracted wires
extract_for_timing $result_dir/9_final.spef
set paths [failing_paths 0.0]
set after [path_figures $paths]
set hold_after [list [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
lassign [slvt_count] slvt_after cells
puts [format "after the change: WNS %.1f ps, TNS %.2f ns, %d failing endpoints, hold %.2f ps at SS and %.2f ps at FF" \
  [dict get $after wns] [expr {[dict get $after tns] / 1000.0}] [dict get $after failing] {*}$hold_after]
puts [format "after the change: %d of %d cells SLVT, %.1f %%" $slvt_after $cells [expr {100.0 * $slvt_after / $cells}]]

# Report the swaps by unit and kind, the swaps taken back and the figures before and after
set by_unit {}
set by_kind {}
dict for {name entry} $swapped {
  lassign $entry inst master batch unit
  dict incr by_unit $unit
  dict incr by_kind [cell_kind [$master getName]]
}
set out [open $report_dir/slvt_swaps.txt w]
puts $out "cells_swapped [dict size $swapped]"
puts $out "cells_taken_back [dict size $refused]"
puts $out "cells_added 0"
puts $out "cells_removed 0"
puts $out "cells_resized 0"
puts $out "nets_rerouted 0"
puts $out [format "slvt_before %d %d %.4f" $slvt_before $cells [expr {double($slvt_before) / $cells}]]
puts $out [format "slvt_after %d %d %.4f" $slvt_after $cells [expr {double($slvt_after) / $cells}]]
puts $out [format "hold_floor_ps %.2f" $swap_hold_floor]
foreach {label figures hold} [list before $before $hold_before after $after $hold_after] {
  puts $out [format "%s_wns_ps %.1f" $label [dict get $figures wns]]
  puts $out [format "%s_tns_ns %.3f" $label [expr {[dict get $figures tns] / 1000.0}]]
  puts $out [format "%s_failing %d" $label [dict get $figures failing]]
  puts $out [format "%s_below_20 %d" $label [dict get $figures below_20]]
  puts $out [format "%s_above_10 %d" $label [dict get $figures above_10]]
  dict for {unit count} [dict get $figures units] {
    puts $out [format "%s_failing_unit \"%s\" %d" $label $unit $count]
  }
  puts $out [format "%s_hold_ps %.2f %.2f" $label {*}$hold]
}
dict for {unit count} [lsort -stride 2 -index 1 -integer -decreasing $by_unit] {
  puts $out "swapped_unit \"$unit\" $count"
}
dict for {kind count} [lsort -stride 2 -index 1 -integer -decreasing $by_kind] {
  puts $out "swapped_kind $kind $count"
}
dict for {name entry} $swapped {
  lassign $entry inst master batch unit
  puts $out "swap $name [$master getName] [[$inst getMaster] getName] batch $batch"
}
dict for {name slack} $refused {
  puts $out [format "kept %s hold %.2f" $name $slack]
}
close $out
puts "swaps: wrote $report_dir/slvt_swaps.txt"
stage_summary 9_final [list cells_swapped [dict size $swapped] cells_taken_back [dict size $refused]]
stage_time slvt_swaps $start
