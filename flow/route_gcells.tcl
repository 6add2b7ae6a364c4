# Track use around the candidate network

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] fence_use.tcl]

set grid_file [env_or ROUTE_GRID $report_dir/7_route_grid.csv]
set guide_file [env_or ROUTE_GUIDE $result_dir/7_route.guide]
set gcell_file [env_or ROUTE_GCELLS $report_dir/route_gcells.csv]
set summary_file [file rootname $gcell_file].txt
foreach file [list $result_dir/6_cts.odb $grid_file $guide_file] {
  if {![file exists $file]} {
    error "no $file"
  }
}

# Route no net, so that every gcell edge holds only the tracks that blockages, straps and the
# layer adjustment take. These set the capacity that the limit is judged against. The clock-tree
# database is read because the routed one brings back its stored routes.
read_db $result_dir/6_cts.odb
load_routing
global_route -skip_large_fanout_nets 0 -allow_congestion

# Find the region, and a ring one region width and height wide around it within the core
set region [fence_region]
lassign [region_outline $region] region_x0 region_y0 region_x1 region_y1
set core [[block] getCoreArea]
set ring_x0 [expr {max([$core xMin], 2 * $region_x0 - $region_x1)}]
set ring_y0 [expr {max([$core yMin], 2 * $region_y0 - $region_y1)}]
set ring_x1 [expr {min([$core xMax], 2 * $region_x1 - $region_x0)}]
set ring_y1 [expr {min([$core yMax], 2 * $region_y1 - $region_y0)}]
lassign [gcell_span $region_x0 $region_y0 $region_x1 $region_y1] region_column0 region_column1 region_row0 region_row1
set window [gcell_span $ring_x0 $ring_y0 $ring_x1 $ring_y1]
lassign $window first_column last_column first_row last_row
puts [format "route gcells: region %s, gcells %d to %d by %d to %d, ring %d to %d by %d to %d" [$region getName] \
  $region_column0 $region_column1 $region_row0 $region_row1 $first_column $last_column $first_row $last_row]

# Read the tracks that each edge loses without any wire
proc read_taken {array_name} {
  upvar $array_name taken
  set grid [[block] getGCellGrid]
  set tech [[ord::get_db] getTech]
  foreach name $::fence_layers {
    set layer [$tech findLayer $name]
    for {set column [expr {max(0, $::first_column - 1)}]} {$column <= $::last_column} {incr column} {
      for {set row [expr {max(0, $::first_row - 1)}]} {$row <= $::last_row} {incr row} {
        set taken($name,$column,$row) [expr {int([$grid getUsage $layer $column $row])}]
      }
    }
  }
}
read_taken taken

# Route no net again with the region's budget, as the route stage gave it, to find the tracks
# that the budget took from each edge on top of the layer adjustment. The route's usage counts
# them, and the limit's capacity does not.
budget_region_tracks
global_route -skip_large_fanout_nets 0 -allow_congestion
read_taken budgeted
set budget_tracks 0
foreach key [array names taken] {
  set cut($key) [expr {$budgeted($key) - $taken($key)}]
  if {$cut($key) < 0} {
    error "the region's budget gives edge $key more tracks than the layer adjustment alone"
  }
  incr budget_tracks $cut($key)
}
puts "route gcells: the region's budget holds back $budget_tracks tracks in the window"

# A route on a routed database, such as an incremental one, cuts only the share of the tracks
# that the wires already there leave. Its cut is then read from a file of the same two routes of
# no net on that database, in place of the empty grid's.
set cut_file [env_or ROUTE_CUT ""]
if {$cut_file ne ""} {
  puts "route gcells: reading the budget's cut from $cut_file"
  set in [open $cut_file r]
  gets $in header
  if {$header ne "layer,column,row,cut"} {
    error "$cut_file starts with '$header'"
  }
  while {[gets $in line] >= 0} {
    lassign [split $line ,] name column row edge_cut
    if {[info exists taken($name,$column,$row)]} {
      set read_cut($name,$column,$row) $edge_cut
    }
  }
  close $in
  set budget_tracks 0
  foreach key [array names taken] {
    if {![info exists read_cut($key)]} {
      error "$cut_file gives no cut for edge $key"
    }
    set cut($key) $read_cut($key)
    incr budget_tracks $cut($key)
  }
  puts "route gcells: the routed database's budget holds back $budget_tracks tracks in the window"
}
set grid [[block] getGCellGrid]
set tech [[ord::get_db] getTech]
foreach name $fence_layers {
  set horizontal($name) [expr {[[$tech findLayer $name] getDirection] eq "HORIZONTAL"}]
}

# Read the router's usage and capacity of the route, and its overflow over all layers
puts "route gcells: reading $grid_file"
set overflow 0
set edges 0
set in [open $grid_file r]
gets $in header
if {$header ne "layer,column,row,usage,capacity"} {
  error "$grid_file starts with '$header'"
}
while {[gets $in line] >= 0} {
  lassign [split $line ,] name column row edge_usage edge_capacity
  if {$edge_usage > $edge_capacity} {
    incr overflow [expr {$edge_usage - $edge_capacity}]
  }
  incr edges
  if {[info exists taken($name,$column,$row)]} {
    set usage($name,$column,$row) $edge_usage
    set capacity($name,$column,$row) $edge_capacity
  }
}
close $in
if {$edges != [llength [$grid getGridX]] * [llength [$grid getGridY]] * \
    ([[$tech findLayer $max_routing_layer] getRoutingLevel] - [[$tech findLayer $min_routing_layer] getRoutingLevel] + 1)} {
  error "$grid_file holds $edges edges, not the whole grid of the signal layers"
}

# Count the guides as the fence figure does
puts "route gcells: counting guides in $guide_file"
guide_counts $guide_file $fence_layers $window guides
set bounds [gcell_bounds]

# Count the edges where the route, less the budget's cut, reads less than the empty grid
# (beside the SRAM pins)
set below_empty 0
foreach key [array names usage] {
  if {$usage($key) - $cut($key) < $taken($key)} {
    incr below_empty
  }
}

# Wires and capacity of an edge without the budget's cut, an edge below the empty grid as empty
proc edge_use {name column row} {
  set key $name,$column,$row
  set own [expr {$::usage($key) - $::cut($key)}]
  set lost [expr {min($::taken($key), $own)}]
  return [list [expr {$own - $lost}] [expr {$::capacity($key) - $lost}]]
}

# Use of a gcell: that of the more crowded of its two edges on the layer, as wires, capacity and
# a ratio. A gcell without tracks and wires gives -1, wires on an edge without tracks 1e9.
proc gcell_use {name column row} {
  set edges [list [list $column $row]]
  if {$::horizontal($name) && $column > 0} {
    lappend edges [list [expr {$column - 1}] $row]
  } elseif {!$::horizontal($name) && $row > 0} {
    lappend edges [list $column [expr {$row - 1}]]
  }
  set worst {0 0 -1}
  foreach edge $edges {
    lassign [edge_use $name {*}$edge] wires tracks
    if {$tracks > 0} {
      set use [expr {double($wires) / $tracks}]
    } elseif {$wires > 0} {
      set use 1e9
    } else {
      set use -1
    }
    if {$use > [lindex $worst 2]} {
      set worst [list $wires $tracks $use]
    }
  }
  return $worst
}

proc percent {use} {
  if {$use < 0} {
    return ""
  } elseif {$use >= 1e9} {
    return inf
  }
  return [format %.1f [expr {100 * $use}]]
}

# Write every gcell of the region and the ring, and gather the figures of each zone
set out [open $gcell_file w]
puts $out "layer,column,row,x0_um,y0_um,x1_um,y1_um,zone,wires,capacity,track_use_pct,guides,guide_tracks,guide_use_pct"
lassign $bounds bounds_x bounds_y
foreach name $fence_layers {
  foreach zone {region ring} {
    set figures($zone,count) 0
    set figures($zone,blocked) 0
    set figures($zone,over) 0
    set figures($zone,sum) 0.0
    set figures($zone,worst) -1
    set figures($zone,worst_at) [list $first_column $first_row]
    set figures($zone,guide_over) 0
    set figures($zone,guide_sum) 0.0
    set figures($zone,guide_worst) 0.0
  }
  for {set column $first_column} {$column <= $last_column} {incr column} {
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set zone ring
      if {$column >= $region_column0 && $column <= $region_column1 && $row >= $region_row0 && $row <= $region_row1} {
        set zone region
      }
      lassign [gcell_use $name $column $row] wires tracks use
      set guide_count [expr {[info exists guides($name,$column,$row)] ? $guides($name,$column,$row) : 0}]
      set free [guide_tracks $name $bounds $column $row]
      set guide_use [expr {$guide_count / $free}]
      incr figures($zone,count)
      if {$use < 0} {
        incr figures($zone,blocked)
      } else {
        set figures($zone,sum) [expr {$figures($zone,sum) + min($use, 10.0)}]
        if {$use > $fence_track_use} {
          incr figures($zone,over)
        }
        if {$use > $figures($zone,worst)} {
          set figures($zone,worst) $use
          set figures($zone,worst_at) [list $column $row]
        }
      }
      set figures($zone,guide_sum) [expr {$figures($zone,guide_sum) + $guide_use}]
      set figures($zone,guide_worst) [expr {max($figures($zone,guide_worst), $guide_use)}]
      if {$guide_use > $fence_track_use} {
        incr figures($zone,guide_over)
      }
      puts $out [format "%s,%d,%d,%.3f,%.3f,%.3f,%.3f,%s,%d,%d,%s,%d,%.2f,%.1f" $name $column $row \
        [dbu_um [lindex $bounds_x $column]] [dbu_um [lindex $bounds_y $row]] \
        [dbu_um [lindex $bounds_x $column+1]] [dbu_um [lindex $bounds_y $row+1]] \
        $zone $wires $tracks [percent $use] $guide_count $free [expr {100 * $guide_use}]]
    }
  }
  foreach zone {region ring} {
    set measured [expr {$figures($zone,count) - $figures($zone,blocked)}]
    lassign $figures($zone,worst_at) column row
    set lines($name,$zone) [format "%s %s: worst gcell %s %% at (%.2f, %.2f) um, mean %.1f %%, %d of %d gcells over %.0f %%, %d without tracks; guide count worst %.1f %%, mean %.1f %%, %d over" \
      $zone $name [percent $figures($zone,worst)] [dbu_um [lindex $bounds_x $column]] [dbu_um [lindex $bounds_y $row]] \
      [expr {100 * $figures($zone,sum) / max(1, $measured)}] $figures($zone,over) $figures($zone,count) \
      [expr {100 * $fence_track_use}] $figures($zone,blocked) [expr {100 * $figures($zone,guide_worst)}] \
      [expr {100 * $figures($zone,guide_sum) / $figures($zone,count)}] $figures($zone,guide_over)]
    set over($name,$zone) $figures($zone,over)
    set worst($name,$zone) $figures($zone,worst)
  }
}
close $out

# Summarize for the congestion step and the figure
set summary [open $summary_file w]
foreach channel [list stdout $summary] {
  puts $channel [format "region_box %.3f %.3f %.3f %.3f" [dbu_um $region_x0] [dbu_um $region_y0] [dbu_um $region_x1] [dbu_um $region_y1]]
  foreach box [$region getBoundaries] {
    puts $channel [format "region_part %.3f %.3f %.3f %.3f" [dbu_um [$box xMin]] [dbu_um [$box yMin]] [dbu_um [$box xMax]] [dbu_um [$box yMax]]]
  }
  puts $channel [format "ring_box %.3f %.3f %.3f %.3f" [dbu_um $ring_x0] [dbu_um $ring_y0] [dbu_um $ring_x1] [dbu_um $ring_y1]]
  puts $channel "grid_overflow_tracks $overflow"
  puts $channel "edges_below_empty_grid $below_empty"
  set region_over 0
  set region_worst 0.0
  foreach name $fence_layers {
    puts $channel $lines($name,region)
    puts $channel $lines($name,ring)
    incr region_over $over($name,region)
    set region_worst [expr {max($region_worst, $worst($name,region))}]
  }
  puts $channel "region_gcells_over $region_over"
  puts $channel [format "region_worst_track_use %.4f" $region_worst]
}
close $summary
puts "route gcells: wrote $gcell_file and $summary_file"
