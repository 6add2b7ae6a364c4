# Congestion of the placed design

source [file join [file dirname [info script]] common.tcl]
set start [clock seconds]
load_stage 5_place
run_hook pre_congestion

# Route a copy of the placement and keep the guides
set guide_file $result_dir/congestion.guide
global_route -allow_congestion -congestion_report_file $report_dir/congestion_overflow.rpt -guide_file $guide_file

# Count the tracks each guide takes in the fence's gcells.
# A guide that spans one gcell only lands a via, so it takes no track.
set tech [[ord::get_db] getTech]
set grid [[block] getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set region [lindex [[block] getRegions] 0]
set fence_box [[lindex [$region getBoundaries] 0] getBox]
foreach box [$region getBoundaries] {
  $fence_box merge [$box getBox]
}
proc gcell_index {coords value} {
  set index 0
  while {$index + 1 < [llength $coords] && [lindex $coords [expr {$index + 1}]] <= $value} {
    incr index
  }
  return $index
}
set fence_x0 [gcell_index $grid_x [$fence_box xMin]]
set fence_x1 [gcell_index $grid_x [expr {[$fence_box xMax] - 1}]]
set fence_y0 [gcell_index $grid_y [$fence_box yMin]]
set fence_y1 [gcell_index $grid_y [expr {[$fence_box yMax] - 1}]]

set guides [open $guide_file r]
while {[gets $guides line] >= 0} {
  if {[llength $line] != 5} {
    continue
  }
  lassign $line x0 y0 x1 y1 layer_name
  if {$layer_name ni $fence_layers} {
    continue
  }
  set column0 [gcell_index $grid_x $x0]
  set column1 [gcell_index $grid_x [expr {$x1 - 1}]]
  set row0 [gcell_index $grid_y $y0]
  set row1 [gcell_index $grid_y [expr {$y1 - 1}]]
  if {$column0 == $column1 && $row0 == $row1} {
    continue
  }
  for {set column [expr {max($column0, $fence_x0)}]} {$column <= min($column1, $fence_x1)} {incr column} {
    for {set row [expr {max($row0, $fence_y0)}]} {$row <= min($row1, $fence_y1)} {incr row} {
      incr used($layer_name,$column,$row)
    }
  }
}
close $guides

# Compare with the tracks left after the straps, as the fence was sized
set out [open $report_dir/congestion.txt w]
set worst 0.0
foreach name $fence_layers {
  set layer_worst 0.0
  set sum 0.0
  set count 0
  for {set column $fence_x0} {$column <= $fence_x1} {incr column} {
    for {set row $fence_y0} {$row <= $fence_y1} {incr row} {
      if {[[$tech findLayer $name] getDirection] eq "HORIZONTAL"} {
        set span [expr {[lindex $grid_y [expr {$row + 1}]] - [lindex $grid_y $row]}]
      } else {
        set span [expr {[lindex $grid_x [expr {$column + 1}]] - [lindex $grid_x $column]}]
      }
      set capacity [expr {[free_tracks $name] * [dbu_um $span]}]
      set use [expr {[info exists used($name,$column,$row)] ? $used($name,$column,$row) / $capacity : 0.0}]
      set layer_worst [expr {max($layer_worst, $use)}]
      set sum [expr {$sum + $use}]
      incr count
    }
  }
  set worst [expr {max($worst, $layer_worst)}]
  foreach channel [list stdout $out] {
    puts $channel [format "fence %s: worst gcell %.1f %%, mean %.1f %% over %d gcells" \
      $name [expr {100 * $layer_worst}] [expr {100 * $sum / $count}] $count]
  }
}
foreach channel [list stdout $out] {
  puts $channel [format "fence_worst_track_use %.4f" $worst]
}
close $out

run_hook post_congestion
stage_time congestion $start
