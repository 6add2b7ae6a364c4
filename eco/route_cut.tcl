# Region budget's cut on a routed database

source [file join [file dirname [info script]] settings.tcl]
source $repo_dir/flow/common.tcl
source $repo_dir/flow/fence_use.tcl

# Route no net on the routed database without and with the region's budget. The router takes
# the wires as used tracks and cuts the share of what they leave, as an incremental route from
# that database does, so the difference is the cut that such a route's grid holds.
set database [env_or ROUTE_DB $result_dir/9_final.odb]
set cut_file [env_or ROUTE_CUT $report_dir/route_cut.csv]
puts "route cut: reading $database"
load_lefs
read_db $database
load_routing
global_route -skip_large_fanout_nets 0 -allow_congestion
set grid [[block] getGCellGrid]
set tech [[ord::get_db] getTech]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
foreach name $fence_layers {
  set layer [$tech findLayer $name]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set wired($name,$column,$row) [expr {int([$grid getUsage $layer $column $row])}]
    }
  }
}
budget_region_tracks
global_route -skip_large_fanout_nets 0 -allow_congestion

# Keep this grid too, which counts the routed wires themselves
source $repo_dir/flow/fence_use.tcl
write_route_grid [env_or ROUTE_WIRED $report_dir/route_wired_grid.csv]

# Write the cut of every edge on the region's layers
set out [open $cut_file w]
puts $out "layer,column,row,cut"
set total 0
foreach name $fence_layers {
  set layer [$tech findLayer $name]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set cut [expr {int([$grid getUsage $layer $column $row]) - $wired($name,$column,$row)}]
      if {$cut < 0} {
        error "the budget gives edge $name $column $row more tracks than the wires leave"
      }
      puts $out "$name,$column,$row,$cut"
      incr total $cut
    }
  }
}
close $out
puts "route cut: the budget holds back $total tracks on the routed database, written to $cut_file"
