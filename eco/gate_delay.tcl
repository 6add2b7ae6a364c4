# Clock gate delay on release 1.2

source [file join [file dirname [info script]] gate_settings.tcl]
source $repo_dir/flow/common.tcl
source [file join [file dirname [info script]] gates.tcl]
set start [clock seconds]
set ::clock_tree_built 1

# Read release 1.2's final database with placement estimates for every net, so that each trial
# and the start are timed alike
load_libraries
read_db $release_dir/9_final.odb
load_timing
estimate_parasitics -placement
set banks [sram_banks]
set before [macro_arrivals $banks]
set slacks_before [concat [macro_slacks $banks] [block_slacks] [macro_clock_slew $banks]]
puts [format "gate delay: start, hold into the macros %.1f ps and out of them %.1f ps at fast, setup %.1f ps and %.1f ps at slow" \
  {*}[lrange $slacks_before 0 3]]

# Swap each candidate in at each tap and read the change of arrival at every macro clk pin
set out [open $report_dir/gate_delay.txt w]
puts $out "master tap slow_early_ps slow_late_ps fast_early_ps fast_late_ps hold_in_ps hold_out_ps setup_in_ps setup_out_ps block_hold_ps block_setup_ps clock_slew_ps"
puts $out [format "%s - 0.0 0.0 0.0 0.0 %.1f %.1f %.1f %.1f %.1f %.1f %.1f" $gate_buffer_master {*}$slacks_before]
foreach master $gate_candidates {
  foreach tap $gate_taps {
    set gates {}
    dict for {name bank} $banks {
      dict set gates $name [swap_in_gate $bank $master $tap]
    }
    estimate_parasitics -placement
    set after [macro_arrivals $banks]
    set shifts {}
    foreach corner [dict keys $corners] {
      foreach side {0 1} {
        set worst ""
        foreach name [dict keys $banks] {
          set shift [expr {[lindex [dict get $after $name $corner] $side] - [lindex [dict get $before $name $corner] $side]}]
          if {$worst eq "" || abs($shift) > abs($worst)} {
            set worst $shift
          }
        }
        lappend shifts [format %.1f $worst]
      }
    }
    set line [format "%s %d %s %.1f %.1f %.1f %.1f %.1f %.1f %.1f" $master $tap [join $shifts " "] {*}[macro_slacks $banks] \
      {*}[block_slacks] [macro_clock_slew $banks]]
    puts $out $line
    puts "gate delay: $line"
    dict for {name bank} $banks {
      swap_out_gate $bank [dict get $gates $name]
    }
  }
}
close $out
puts "gate delay: wrote $report_dir/gate_delay.txt, change of arrival at the macro clk pins, the largest over the banks,"
puts "gate delay: worst slacks at the macros and in the block, and the worst rising slew at the macro clk pins"
stage_time gate_delay $start

# The reading changes nothing and its slacks rest on placement estimates, so its run is not
# judged on setup
run_hook post_delay
