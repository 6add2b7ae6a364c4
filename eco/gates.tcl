# SRAM clock gate procedures

# Find each bank: its macro, the clock buffer beside the macro's clk pin, the buffer's nets,
# the net on the macro's ce_in pin and the scan enable of the request register behind it
proc sram_banks {} {
  set banks {}
  foreach inst [lsort -command compare_names [[block] getInsts]] {
    if {[[$inst getMaster] getName] ne $::sram_master} {
      continue
    }
    set clock_net [[$inst findITerm clk] getNet]
    set buffer [net_driver $clock_net]
    if {$buffer eq "" || [[$buffer getMaster] getName] ne $::gate_buffer_master} {
      error "the clk pin of [$inst getName] is not driven by a $::gate_buffer_master"
    }
    set enable_net [[$inst findITerm ce_in] getNet]
    set register [request_register $enable_net]
    regsub {u_ram$} [$inst getName] {} prefix
    dict set banks [$inst getName] [dict create ram $inst buffer $buffer \
      clock_in [[$buffer findITerm A] getNet] clock_out $clock_net enable $enable_net \
      test_enable [[$register findITerm SE] getNet] register $register gate_name ${prefix}u_gate.u_icg]
  }
  if {[dict size $banks] != $::sram_count} {
    error "found [dict size $banks] SRAM banks, not $::sram_count"
  }
  return $banks
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Walk back from ce_in through buffers and inverters to the first register
proc request_register {net} {
  for {set step 0} {$step < 8} {incr step} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    if {[$driver findITerm SE] ne "NULL"} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no request register found behind [$net getName]"
}

# Tree net that a gate taps: the buffer's input net, or the input net of a driver further up
proc tap_net {bank levels} {
  set net [dict get $bank clock_in]
  for {set level 0} {$level < $levels} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      error "no clock buffer $levels levels above [dict get $bank clock_in]"
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Put a clock gate of the given master in the buffer's place on the same nets. The buffer stays
# in the database, unconnected, so that a trial can be undone.
proc swap_in_gate {bank master_name levels} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set buffer [dict get $bank buffer]
  set gate [odb::dbInst_create [block] $master [dict get $bank gate_name]]
  lassign [$buffer getLocation] x y
  $gate setOrient [$buffer getOrient]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  [$gate findITerm CLK] connect [tap_net $bank $levels]
  [$gate findITerm GCLK] connect [dict get $bank clock_out]
  [$gate findITerm ENA] connect [dict get $bank enable]
  [$gate findITerm SE] connect [dict get $bank test_enable]
  return $gate
}

proc swap_out_gate {bank gate} {
  odb::dbInst_destroy $gate
  set buffer [dict get $bank buffer]
  [$buffer findITerm A] connect [dict get $bank clock_in]
  [$buffer findITerm Y] connect [dict get $bank clock_out]
}

# Early and late rising arrival at a pin, in ps
proc pin_arrivals {pin_name corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin_name]}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no core_clk arrival at $pin_name at $corner"
  }
  return [list $early $late]
}

# Arrivals at every macro clk pin, by macro and corner
proc macro_arrivals {banks} {
  set arrivals {}
  foreach name [dict keys $banks] {
    foreach corner [dict keys $::corners] {
      dict set arrivals $name $corner [pin_arrivals $name/clk $corner]
    }
  }
  return $arrivals
}

# Worst hold at the fast corner and setup at the slow corner of the whole block
proc block_slacks {} {
  return [list [sta::worst_slack -min -corner fast] [sta::worst_slack -max -corner slow]]
}

# Worst rising slew at the macro clk pins, over every corner
proc macro_clock_slew {banks} {
  set worst 0.0
  foreach name [dict keys $banks] {
    set worst [expr {max($worst, [get_property [get_pins $name/clk] slew_max_rise])}]
  }
  return $worst
}

# Worst slack of the paths into the macros and out of them: hold at the fast corner and setup
# at the slow corner, each way
proc macro_slacks {banks} {
  set inputs {}
  set clocks {}
  foreach name [dict keys $banks] {
    foreach pin [get_pins $name/*] {
      if {[get_property $pin direction] eq "input" && [get_name $pin] ne "clk"} {
        lappend inputs $pin
      }
    }
    lappend clocks [get_pins $name/clk]
  }
  set slacks {}
  foreach {delay corner} {min fast max slow} {
    lappend slacks [get_property [lindex [find_timing_paths -to $inputs -path_delay $delay -corner $corner] 0] slack]
    lappend slacks [get_property [lindex [find_timing_paths -from $clocks -path_delay $delay -corner $corner] 0] slack]
  }
  return $slacks
}

# Instances of the rows that hold the given instances, within a distance of each, by row
proc row_neighbours {instances distance} {
  set rows {}
  foreach inst $instances {
    lassign [$inst getLocation] x y
    dict lappend rows $y [list [expr {$x - $distance}] [expr {$x + $distance}]]
  }
  set found {}
  foreach inst [[block] getInsts] {
    lassign [$inst getLocation] x y
    if {![dict exists $rows $y]} {
      continue
    }
    foreach span [dict get $rows $y] {
      lassign $span x0 x1
      if {$x >= $x0 && $x <= $x1} {
        dict lappend found $y $inst
        break
      }
    }
  }
  return $found
}

proc row_at {x y} {
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
      return $row
    }
  }
  error "no row at [dbu_um $x] [dbu_um $y] um"
}

# Place a gate in the free or filled sites nearest to x in the row at y, taking out the fillers
# under it, and return their names. The sites of the removed buffer are free by then.
proc place_gate {gate x y neighbours} {
  set row [row_at $x $y]
  set site [[$row getSite] getWidth]
  set row_box [$row getBBox]
  set width [[$gate getMaster] getWidth]
  for {set step 0} {$step < 200} {incr step} {
    set offset [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
    set x0 [expr {$x + $offset}]
    set x1 [expr {$x0 + $width}]
    if {$x0 < [$row_box xMin] || $x1 > [$row_box xMax]} {
      continue
    }
    set fillers {}
    set blocked 0
    foreach inst $neighbours {
      if {$inst eq $gate || [catch {$inst getName}]} {
        continue
      }
      lassign [$inst getLocation] inst_x inst_y
      set inst_x1 [expr {$inst_x + [[$inst getMaster] getWidth]}]
      if {$inst_x1 <= $x0 || $inst_x >= $x1} {
        continue
      }
      if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        set blocked 1
        break
      }
      lappend fillers $inst
    }
    if {$blocked} {
      continue
    }
    set names {}
    foreach filler $fillers {
      lappend names [$filler getName]
      odb::dbInst_destroy $filler
    }
    $gate setOrient [$row getOrient]
    $gate setLocation $x0 $y
    $gate setPlacementStatus PLACED
    return $names
  }
  error "no free sites for [$gate getName] near [dbu_um $x] [dbu_um $y] um"
}
