# Clock latency, skew and slew report

# Latency of a register clock pin at one corner, midway between its early and late rising arrival
proc clock_pin_latency {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Register clock pins on the paths of every port but the clocks and scan_en, by clock
proc port_register_pins {} {
  set found {}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name eq "scan_en"} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set pins {}
      foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
        foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
          lappend pins $pin
        }
      }
    } else {
      set pins [get_fanin -to $port -startpoints_only]
    }
    foreach pin $pins {
      if {![get_property $pin is_register_clock]} {
        continue
      }
      foreach clock [get_property $pin clocks] {
        dict set found [get_name $clock] [get_full_name $pin] $pin
      }
    }
  }
  return $found
}

proc latency_figures {pins clock corner} {
  set values {}
  foreach pin $pins {
    set latency [clock_pin_latency $pin $clock $corner]
    if {$latency ne ""} {
      lappend values [list $latency [get_full_name $pin]]
    }
  }
  if {[llength $values] == 0} {
    return {}
  }
  set sorted [lsort -real -index 0 $values]
  set sum 0.0
  foreach item $values {
    set sum [expr {$sum + [lindex $item 0]}]
  }
  set mean [expr {$sum / [llength $values]}]
  set first [lindex $sorted 0]
  set last [lindex $sorted end]
  set deviation [expr {max($mean - [lindex $first 0], [lindex $last 0] - $mean)}]
  return [list count [llength $values] mean $mean min [lindex $first 0] max [lindex $last 0] \
    deviation $deviation earliest [lindex $first 1] latest [lindex $last 1]]
}

# Write the figures of every clock and corner to a file and to the log
proc clock_report {file_name corners} {
  set out [open $file_name w]
  puts "clock report: finding the port registers"
  set port_pins [port_register_pins]

  foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set all_pins [all_registers -clock $name -clock_pins -edge_triggered]
    foreach corner $corners {
      puts "clock report: $name at $corner"
      set all [latency_figures $all_pins $name $corner]
      set ports {}
      if {[dict exists $port_pins $name]} {
        set ports [latency_figures [dict values [dict get $port_pins $name]] $name $corner]
      }
      foreach channel [list stdout $out] {
        if {[llength $all]} {
          puts $channel [format "%s %s registers %d: insertion %.1f mean, %.1f to %.1f, skew %.1f" \
            $name $corner [dict get $all count] [dict get $all mean] [dict get $all min] [dict get $all max] \
            [expr {[dict get $all max] - [dict get $all min]}]]
          puts $channel "  earliest [dict get $all earliest]"
          puts $channel "  latest [dict get $all latest]"
        }
        if {[llength $ports]} {
          puts $channel [format "%s %s port registers %d: insertion %.1f mean, %.1f to %.1f, at most %.1f from the mean (%.1f%% of the period)" \
            $name $corner [dict get $ports count] [dict get $ports mean] [dict get $ports min] [dict get $ports max] \
            [dict get $ports deviation] [expr {100.0 * [dict get $ports deviation] / $period}]]
          puts $channel "  earliest [dict get $ports earliest]"
          puts $channel "  latest [dict get $ports latest]"
        }
      }
    }
  }

  # Slew at every pin of the clock networks, buffers, gates and register clock pins alike
  foreach corner $corners {
    set worst 0.0
    set worst_pin ""
    set count 0
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        foreach pin [get_fanout -from $source] {
          with_output_to_variable text {report_slews -scenes $corner $pin}
          foreach {-> late} [regexp -all -inline {[-0-9.]+:([-0-9.]+)} $text] {
            if {$late > $worst} {
              set worst $late
              set worst_pin [get_full_name $pin]
            }
          }
          incr count
        }
      }
    }
    foreach channel [list stdout $out] {
      puts $channel [format "clock pins at %s: %d, largest slew %.1f at %s" $corner $count $worst $worst_pin]
    }
  }
  close $out
}
