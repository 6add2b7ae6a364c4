# Clock-tree database with the monitor channel

source [file join [file dirname [info script]] settings.tcl]
source $repo_dir/flow/common.tcl
source [file join [file dirname [info script]] channel.tcl]
set start [clock seconds]

# Give release 1.1's clock-tree database the change's strap cuts and blockages. The track-use
# measure routes no net on it to find what the grid takes from each gcell edge.
load_lefs
read_db $release_dir/6_cts.odb
set boxes [monitor_boxes]
set strap_lines [cut_straps $boxes]
block_opening $boxes
puts "empty grid: [llength $strap_lines] strap and via edits"
save_stage 6_cts
stage_time empty_grid $start
