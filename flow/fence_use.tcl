# Fence track use

proc gcell_index {coords value} {
  set index 0
  while {$index + 1 < [llength $coords] && [lindex $coords [expr {$index + 1}]] <= $value} {
    incr index
  }
  return $index
}

# Count the tracks that the guides take in each gcell of the candidate-network fence, against the
# tracks left after the straps, as the fence was sized. A guide that spans one gcell only lands a
# via, so it takes no track. Returns the worst use over the fence layers and writes a line per
# layer to the channels given.
proc fence_track_use {guide_file channels} {
  set tech [[ord::get_db] getTech]
  set grid [[block] getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set region [lindex [[block] getRegions] 0]
  set fence_box [[lindex [$region getBoundaries] 0] getBox]
  foreach box [$region getBoundaries] {
    $fence_box merge [$box getBox]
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
    if {$layer_name ni $::fence_layers} {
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

  set worst 0.0
  foreach name $::fence_layers {
    set layer_worst 0.0
    set sum 0.0
    set count 0
    set over 0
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
        if {$use > $::fence_track_use} {
          incr over
        }
        incr count
      }
    }
    set worst [expr {max($worst, $layer_worst)}]
    foreach channel $channels {
      puts $channel [format "fence %s: worst gcell %.1f %%, mean %.1f %%, %d of %d gcells over %.0f %%" \
        $name [expr {100 * $layer_worst}] [expr {100 * $sum / $count}] $over $count [expr {100 * $::fence_track_use}]]
    }
  }
  foreach channel $channels {
    puts $channel [format "fence_worst_track_use %.4f" $worst]
  }
  return $worst
}

# Tracks by which the gcell edges exceed the router's capacity, the router's own total
proc route_overflow {} {
  set grid [[block] getGCellGrid]
  set tech [[ord::get_db] getTech]
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  set overflow 0
  set level [[$tech findLayer $::min_routing_layer] getRoutingLevel]
  while {$level <= [[$tech findLayer $::max_routing_layer] getRoutingLevel]} {
    set layer [$tech findRoutingLayer $level]
    for {set column 0} {$column < $columns} {incr column} {
      for {set row 0} {$row < $rows} {incr row} {
        set excess [expr {[$grid getUsage $layer $column $row] - [$grid getCapacity $layer $column $row]}]
        if {$excess > 0} {
          set overflow [expr {$overflow + int($excess)}]
        }
      }
    }
    incr level
  }
  return $overflow
}
