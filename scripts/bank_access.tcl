# SRAM bank access counts

# Read the workload's activity that sign-off wrote: each macro's ce_in duty, over the core
# clock cycles of the run
lassign $argv activity_dir
set log [open $activity_dir/run.log]
set cycles ""
while {[gets $log line] >= 0} {
  regexp {^SIGNOFF clock clk [0-9.]+ ([0-9]+)} $line -> cycles
}
close $log
if {$cycles eq ""} {
  puts "bank access: no core clock cycle count in $activity_dir/run.log"
  exit 1
}

set file [open $activity_dir/activity.tcl]
set banks 0
while {[gets $file line] >= 0} {
  if {![regexp {u_bank_([0-9]+)\.u_ram\.ce_in\)" \{([-0-9.e+]+) ([-0-9.e+]+)\}} $line -> bank rate duty]} {
    continue
  }
  puts [format "bank %s ce_in high %.1f%% of %d cycles, %.0f accesses" $bank [expr {100 * $duty}] $cycles \
    [expr {$duty * $cycles}]]
  incr banks
}
close $file
if {$banks != 8} {
  puts "bank access: found $banks banks, not 8"
  exit 1
}
