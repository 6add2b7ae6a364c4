# Fence congestion at global route

source [file join [file dirname [info script]] .. flow settings.tcl]

set report_file [lindex $argv 0]
if {$report_file eq ""} {
  set report_file $report_dir/7_global_route.txt
}
if {![file exists $report_file]} {
  puts "FAIL route congestion: no report $report_file"
  exit 1
}

# Read the figures of the route stage
set report [open $report_file r]
while {[gets $report line] >= 0} {
  if {[string match "fence *:*" $line]} {
    puts $line
  }
  regexp {^fence_worst_track_use ([0-9.]+)} $line -> worst
  regexp {^overflow_tracks ([0-9]+)} $line -> overflow
}
close $report
if {![info exists worst] || ![info exists overflow]} {
  puts "FAIL route congestion: $report_file holds no fence or overflow figure"
  exit 1
}

# Judge the worst gcell of the fence and the overflow of the whole block
set failed 0
if {$worst <= $fence_track_use} {
  set verdict PASS
} else {
  set verdict FAIL
  incr failed
}
puts [format "%s fence_congestion: worst gcell %.1f %% on %s, at most %.0f %%" \
  $verdict [expr {100 * $worst}] $fence_layers [expr {100 * $fence_track_use}]]
if {$overflow == 0} {
  set verdict PASS
} else {
  set verdict FAIL
  incr failed
}
puts "$verdict route_overflow: $overflow tracks over capacity, none allowed"
exit [expr {$failed > 0}]
