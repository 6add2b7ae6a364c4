# Fence track use

proc gcell_index {coords value} {
  return [lsearch -bisect -integer $coords $value]
}

# Find the region by the instances that the settings put into it, so that a renamed or
# resized fence is still the one measured
proc fence_region {} {
  foreach inst [[block] getInsts] {
    if {![regexp $::fence_pattern [$inst getName]]} {
      continue
    }
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
      return [$group getRegion]
    }
  }
  error "no region holds the instances of $::fence_pattern"
}

# Outline of all the region's boxes, in database units
proc region_outline {region} {
  set boxes [$region getBoundaries]
  if {[llength $boxes] == 0} {
    error "region [$region getName] has no box"
  }
  set outline [[lindex $boxes 0] getBox]
  foreach box $boxes {
    $outline merge [$box getBox]
  }
  return [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
}

# Gcell columns and rows that a box in database units touches
proc gcell_span {x0 y0 x1 y1} {
  set grid [[block] getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  return [list [gcell_index $grid_x $x0] [gcell_index $grid_x [expr {$x1 - 1}]] \
    [gcell_index $grid_y $y0] [gcell_index $grid_y [expr {$y1 - 1}]]]
}

# Hold back, on each fence layer, the share of the region's tracks that the track-use limit
# leaves, so that the global router works to the limit. The router rounds each edge's tracks
# down after the cut. It cuts the first and last gcell that the box touches only by the part of
# the box inside, so the box reaches one database unit into the gcells around the region, and
# it takes one more column west and row south, whose edges lead into the region's gcells.
# The router's gcell grid must exist.
proc budget_region_tracks {} {
  set grid [[block] getGCellGrid]
  if {$grid eq "NULL"} {
    error "no gcell grid to budget the region's tracks on"
  }
  lassign [gcell_span {*}[region_outline [fence_region]]] column0 column1 row0 row1
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  if {$column0 < 1 || $row0 < 1 || $column1 + 1 >= [llength $grid_x] || $row1 + 1 >= [llength $grid_y]} {
    error "the region's gcells reach the edge of the grid"
  }
  set box [list [dbu_um [expr {[lindex $grid_x $column0-1] - 1}]] [dbu_um [expr {[lindex $grid_y $row0-1] - 1}]] \
    [dbu_um [expr {[lindex $grid_x $column1+1] + 1}]] [dbu_um [expr {[lindex $grid_y $row1+1] + 1}]]]
  set share [expr {1.0 - $::fence_track_use}]
  foreach name $::fence_layers {
    set_global_routing_region_adjustment $box -layer $name -adjustment $share
  }
  puts [format "region budget: %.0f %% of the tracks held back on %s in %s um" [expr {100 * $share}] \
    [join $::fence_layers {, }] $box]
}

# Count the guide boxes of each layer in every gcell of a window of columns and rows, into
# the array named by counts_name (keys layer,column,row). A guide that spans one gcell only
# lands a via, so it is not counted.
proc guide_counts {guide_file layers window counts_name} {
  upvar $counts_name counts
  lassign $window first_column last_column first_row last_row
  set grid [[block] getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set guides [open $guide_file r]
  while {[gets $guides line] >= 0} {
    if {[llength $line] != 5} {
      continue
    }
    lassign $line x0 y0 x1 y1 layer_name
    if {$layer_name ni $layers} {
      continue
    }
    set column0 [gcell_index $grid_x $x0]
    set column1 [gcell_index $grid_x [expr {$x1 - 1}]]
    set row0 [gcell_index $grid_y $y0]
    set row1 [gcell_index $grid_y [expr {$y1 - 1}]]
    if {$column0 == $column1 && $row0 == $row1} {
      continue
    }
    for {set column [expr {max($column0, $first_column)}]} {$column <= min($column1, $last_column)} {incr column} {
      for {set row [expr {max($row0, $first_row)}]} {$row <= min($row1, $last_row)} {incr row} {
        incr counts($layer_name,$column,$row)
      }
    }
  }
  close $guides
}

# Gcell edges in database units, the die's far edges included
proc gcell_bounds {} {
  set grid [[block] getGCellGrid]
  set die [[block] getDieArea]
  return [list [concat [$grid getGridX] [$die xMax]] [concat [$grid getGridY] [$die yMax]]]
}

# Tracks across a gcell on a layer, less those that the straps take, as the fence was sized
proc guide_tracks {name bounds column row} {
  lassign $bounds bounds_x bounds_y
  if {[[[[ord::get_db] getTech] findLayer $name] getDirection] eq "HORIZONTAL"} {
    set span [expr {[lindex $bounds_y $row+1] - [lindex $bounds_y $row]}]
  } else {
    set span [expr {[lindex $bounds_x $column+1] - [lindex $bounds_x $column]}]
  }
  return [expr {[free_tracks $name] * [dbu_um $span]}]
}

# Guide count of the fence, kept beside the router's figure to compare with earlier runs.
# It counts a guide in every gcell that it touches, its end gcells too, so it reads above
# the tracks that the router finds in use. Returns the worst gcell over the fence layers.
proc fence_track_use {guide_file channels} {
  set window [gcell_span {*}[region_outline [fence_region]]]
  lassign $window first_column last_column first_row last_row
  guide_counts $guide_file $::fence_layers $window used
  set bounds [gcell_bounds]

  set worst 0.0
  foreach name $::fence_layers {
    set layer_worst 0.0
    set sum 0.0
    set count 0
    set over 0
    for {set column $first_column} {$column <= $last_column} {incr column} {
      for {set row $first_row} {$row <= $last_row} {incr row} {
        set use 0.0
        if {[info exists used($name,$column,$row)]} {
          set use [expr {$used($name,$column,$row) / [guide_tracks $name $bounds $column $row]}]
        }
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
      puts $channel [format "fence guides %s: worst gcell %.1f %%, mean %.1f %%, %d of %d gcells over %.0f %%" \
        $name [expr {100 * $layer_worst}] [expr {100 * $sum / $count}] $over $count [expr {100 * $::fence_track_use}]]
    }
  }
  foreach channel $channels {
    puts $channel [format "fence_guide_use %.4f" $worst]
  }
  return $worst
}

# Write the router's usage and capacity of every gcell edge on the signal layers, as the
# gcell grid holds them after a global route, and return the tracks by which the edges
# exceed the router's capacity, the router's own total. The value of a gcell is that of its
# edge to the next gcell east (horizontal layers) or north (vertical layers). Its usage also
# counts the tracks that straps, blockages and the layer adjustment take.
proc write_route_grid {file_name} {
  set grid [[block] getGCellGrid]
  set tech [[ord::get_db] getTech]
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  set out [open $file_name w]
  puts $out "layer,column,row,usage,capacity"
  set overflow 0
  set level [[$tech findLayer $::min_routing_layer] getRoutingLevel]
  while {$level <= [[$tech findLayer $::max_routing_layer] getRoutingLevel]} {
    set layer [$tech findRoutingLayer $level]
    set name [$layer getName]
    for {set column 0} {$column < $columns} {incr column} {
      for {set row 0} {$row < $rows} {incr row} {
        set usage [$grid getUsage $layer $column $row]
        set capacity [$grid getCapacity $layer $column $row]
        puts $out "$name,$column,$row,[expr {int($usage)}],[expr {int($capacity)}]"
        if {$usage > $capacity} {
          set overflow [expr {$overflow + int($usage - $capacity)}]
        }
      }
    }
    incr level
  }
  close $out
  puts "wrote the router's gcell grid to $file_name"
  return $overflow
}

# Report the worst setup paths from the network's registers to the rank-2 evaluators'
# registers, which the region's budget can lengthen by detours, and return the worst slack
proc report_interface_paths {file_name} {
  set starts {}
  set ends {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[regexp $::fence_pattern $name]} {
      lappend starts $cell
    } elseif {[regexp $::eval_pattern $name]} {
      lappend ends $cell
    }
  }
  if {[llength $starts] == 0 || [llength $ends] == 0} {
    error "no registers of the network or of the rank-2 evaluators to time between"
  }
  set paths [find_timing_paths -path_delay max -corner slow -from $starts -to $ends -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no timed path from the network to the rank-2 evaluators"
  }
  set slack [get_property [lindex $paths 0] slack]
  report_checks -path_delay max -corner slow -from $starts -to $ends -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack > $file_name
  puts [format "network to rank-2 evaluators: %d and %d registers, worst setup slack %.1f ps" \
    [llength $starts] [llength $ends] $slack]
  return $slack
}
