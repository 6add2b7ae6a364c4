# Placement repair

source [file join [file dirname [info script]] common.tcl]
set start [clock seconds]
load_stage 4_scan
run_hook pre_place

# Legalize the scan cells
detailed_placement

# Repair limits, then setup at the slow corner
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
optimize_mirroring
check_placement
global_connect

# Report area, cells and timing in func at the slow corner
estimate_parasitics -placement
set std_area 0.0
set cells 0
set slvt 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set std_area [expr {$std_area + [dbu_um [$master getWidth]] * [dbu_um [$master getHeight]]}]
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [[block] getCoreArea]
set core_area [expr {[dbu_um [$core dx]] * [dbu_um [$core dy]]}]
set macro_area [expr {8 * [dbu_um [[[ord::get_db] findMaster $sram_master] getWidth]] \
  * [dbu_um [[[ord::get_db] findMaster $sram_master] getHeight]]}]
set summary [open $report_dir/5_place.txt w]
foreach out [list stdout $summary] {
  puts $out [format "cells %d" $cells]
  puts $out [format "cell_area_um2 %.1f" $std_area]
  puts $out [format "utilization %.4f" [expr {($std_area + $macro_area) / $core_area}]]
  puts $out [format "slvt_share %.4f" [expr {double($slvt) / $cells}]]
  puts $out [format "wns_ps %.1f" [sta::worst_slack -max -corner slow]]
  puts $out [format "tns_ps %.1f" [sta::total_negative_slack -max -corner slow]]
  puts $out [format "hold_fast_ps %.1f" [sta::worst_slack -min -corner fast]]
}
close $summary
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} \
  > $report_dir/5_place_paths.txt

run_hook post_place
save_stage 5_place
write_def $result_dir/5_place.def
stage_time place $start
