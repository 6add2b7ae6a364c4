# Fence congestion at global route

source [file join [file dirname [info script]] .. flow settings.tcl]

proc fail {message} {
  puts "FAIL route congestion: $message"
  exit 1
}

lassign $argv route_log report_file log_reader
foreach {role file} [list "global-route log" $route_log "route report" $report_file "router log reader" $log_reader] {
  if {$file eq "" || ![file exists $file]} {
    fail "no $role '$file'"
  }
}
source $log_reader

# Read the total overflow of the final global route from the router's congestion table,
# and from the router's own summary line where it prints one
puts "route congestion: reading $route_log"
set table_total ""
set router_total ""
set in_table 0
set log [open $route_log r]
while {[gets $log line] >= 0} {
  if {[string match {*GRT-0096*} $line]} {
    set in_table 1
    set table_total ""
  } elseif {$in_table && [string match {Total *} $line]} {
    if {![regexp {^Total +[0-9]+ +[0-9]+ +[0-9.]+% +[0-9]+ */ *[0-9]+ */ *([0-9]+) *$} $line -> table_total]} {
      fail "unparsed total line in $route_log: $line"
    }
    set in_table 0
  }
  if {[catch {router_overflow $line} total]} {
    fail $total
  }
  if {$total ne ""} {
    set router_total $total
  }
}
close $log
if {$table_total eq ""} {
  fail "$route_log holds no total line of the router's congestion table"
}
if {$router_total ne "" && $router_total != $table_total} {
  fail "the router's summary gives $router_total tracks and its table $table_total"
}
set overflow $table_total

# Read the fence figure of the route stage
set report [open $report_file r]
while {[gets $report line] >= 0} {
  if {[string match "fence *:*" $line]} {
    puts $line
  }
  regexp {^fence_worst_track_use ([0-9.]+)} $line -> worst
}
close $report
if {![info exists worst]} {
  fail "$report_file holds no fence figure"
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
puts "$verdict route_overflow: $overflow tracks over the router's capacity, none allowed"
exit [expr {$failed > 0}]
