# Timing reading at the grade's clocks

source [file join [file dirname [info script]] fast_settings.tcl]
source $repo_dir/flow/common.tcl
source [file join [file dirname [info script]] swaps.tcl]
set ::clock_tree_built 1
set name [env_or READING_NAME before]
set database [env_or READING_DB $result_dir/9_final.odb]
set spef_file [env_or READING_SPEF $result_dir/9_final.spef]

# Read the database with its own extraction
load_libraries
read_db $database
load_timing
foreach corner [dict keys $corners] {
  read_spef -corner $corner $spef_file
}
puts "reading $name: $database with [file tail $sdc_file]"

# Sum the setup misses at SS by unit
set paths [failing_paths 0.0]
set figures [path_figures $paths]
set out [open $report_dir/reading_$name.txt w]
foreach channel [list stdout $out] {
  puts $channel [format "reading %s: WNS %.1f ps, TNS %.3f ns, %d failing endpoints, %d below -20 ps, %d above -10 ps" \
    $name [dict get $figures wns] [expr {[dict get $figures tns] / 1000.0}] [dict get $figures failing] \
    [dict get $figures below_20] [dict get $figures above_10]]
  dict for {unit count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $figures units]] {
    puts $channel "reading $name: $count failing in $unit"
  }
}

# Count the stages of the worst path, its full adders and its LVT cells
if {[llength $paths] > 0} {
  set stages 0
  set adders 0
  set lvt 0
  foreach point [lrange [get_property [lindex $paths 0] points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set master [[pin_inst $pin] getMaster]
    incr stages
    if {[cell_kind [$master getName]] eq "FAx1"} {
      incr adders
    }
    if {[string match *$lvt_suffix [$master getName]]} {
      incr lvt
    }
  }
  foreach channel [list stdout $out] {
    puts $channel [format "reading %s: worst path %s to %s, %d stages, %d FAx1, %d LVT" $name \
      [get_full_name [get_property [lindex $paths 0] startpoint]] [get_full_name [get_property [lindex $paths 0] endpoint]] \
      $stages $adders $lvt]
  }
}

# Read the worst hold at each corner with its path, and the worst setup of the SRAM read paths
foreach corner [dict keys $corners] {
  set path [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0]
  foreach channel [list stdout $out] {
    puts $channel [format "reading %s: hold %.2f ps at %s, %s to %s" $name [get_property $path slack] $corner \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
set macro_clocks [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "name == clk"]
set path [lindex [find_timing_paths -path_delay max -corner slow -from $macro_clocks -sort_by_slack] 0]
foreach channel [list stdout $out] {
  puts $channel [format "reading %s: SRAM read paths %.1f ps at slow" $name [get_property $path slack]]
}

# Count the pulse-width and period misses
with_output_to_variable checks {report_check_types -min_pulse_width -min_period -violators}
set misses [regexp -all {VIOLATED} $checks]
foreach channel [list stdout $out] {
  puts $channel "reading $name: $misses pulse-width or period misses"
}
close $out
run_hook post_reading
