# Fence congestion at global route

source [file join [file dirname [info script]] .. flow settings.tcl]

proc fail {message} {
  puts "FAIL route congestion: $message"
  exit 1
}

lassign $argv route_log summary_file log_reader
foreach {role file} [list "global-route log" $route_log "gcell summary" $summary_file "router log reader" $log_reader] {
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

# Read the track use of the region and the ring
set region_over ""
set grid_overflow ""
set summary [open $summary_file r]
while {[gets $summary line] >= 0} {
  if {[regexp {^(region|ring) M[0-9]+: } $line]} {
    puts $line
    set seen([lindex $line 1]) 1
  }
  regexp {^region_gcells_over ([0-9]+)$} $line -> region_over
  regexp {^grid_overflow_tracks ([0-9]+)$} $line -> grid_overflow
}
close $summary
foreach name $fence_layers {
  if {![info exists seen($name:)]} {
    fail "$summary_file holds no figure of $name"
  }
}
if {$region_over eq "" || $grid_overflow eq ""} {
  fail "$summary_file holds no region count or grid overflow"
}
if {$grid_overflow != $overflow} {
  fail "the gcell grid gives $grid_overflow tracks of overflow and the router $overflow, so they are not of one route"
}

# Judge the region's gcells and the overflow of the whole block
set failed 0
if {$region_over == 0} {
  set verdict PASS
} else {
  set verdict FAIL
  incr failed
}
puts [format "%s fence_congestion: %d region gcells on %s over %.0f %% of the router's capacity, none allowed" \
  $verdict $region_over [join $fence_layers {, }] [expr {100 * $fence_track_use}]]
if {$overflow == 0} {
  set verdict PASS
} else {
  set verdict FAIL
  incr failed
}
puts "$verdict route_overflow: $overflow tracks over the router's capacity, none allowed"
exit [expr {$failed > 0}]
