# Scan chains

source [file join [file dirname [info script]] common.tcl]
set start [clock seconds]
load_stage 3_global_place
run_hook pre_scan

proc find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Trace a clock net back through buffers and clock gates to its port
proc clock_port {net} {
  if {[info exists ::clock_port_of($net)]} {
    return $::clock_port_of($net)
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set ::clock_port_of($net) [$bterm getName]
      return [$bterm getName]
    }
  }
  set iterm [driver $net]
  if {$iterm eq ""} {
    error "clock net [$net getName] has no driver"
  }
  set inst [$iterm getInst]
  set source [$inst findITerm CLK]
  if {$source eq "NULL"} {
    set source [$inst findITerm A]
  }
  if {$source eq "NULL"} {
    error "cannot trace the clock through [$inst getName]"
  }
  set ::clock_port_of($net) [clock_port [$source getNet]]
  return $::clock_port_of($net)
}

# Order cells along bands that run east and west in turn, south to north
set core [[block] getCoreArea]
set band_height [um $scan_band_height]
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {($y - [$::core yMin]) / $::band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  # Sort along the band first: the stable sort by band then keeps that order inside each band
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Sort the flops by clock domain
set core_flops {}
set axi_flops {}
foreach inst [[block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  switch $port {
    clk {lappend core_flops $inst}
    aclk {lappend axi_flops $inst}
    default {error "flop [$inst getName] is clocked from $port"}
  }
}
set core_flops [serpentine $core_flops]
set axi_flops [serpentine $axi_flops]
set total [expr {[llength $core_flops] + [llength $axi_flops]}]
puts "scan: [llength $core_flops] core flops, [llength $axi_flops] AXI flops"

# Share the flops out, the AXI flops leading the last chain
set length [expr {int(ceil(double($total) / $scan_chains))}]
set last [expr {$scan_chains - 1}]
set tail [expr {max(0, $length - [llength $axi_flops])}]
set chain($last) [concat $axi_flops [lrange $core_flops 0 [expr {$tail - 1}]]]
set rest [lrange $core_flops $tail end]
set first 0
for {set index 0} {$index < $last} {incr index} {
  set count [expr {([llength $rest] - $first) / ($last - $index)}]
  set chain($index) [lrange $rest $first [expr {$first + $count - 1}]]
  incr first $count
}

# Stitch each chain from scan_in to scan_out, QN to SI
set lockup_master_db [[ord::get_db] findMaster $lockup_master]
set report [open $report_dir/scan_chains.txt w]
for {set index 0} {$index < $scan_chains} {incr index} {
  set previous [find_net scan_in\[$index\]]
  set position 0
  foreach flop $chain($index) {
    set domain [expr {$flop in $axi_flops ? "axi" : "core"}]
    if {$position > 0 && $domain eq "core" && $previous_domain eq "axi"} {
      # The lockup latch holds the AXI flop's data for half a cycle against core clock skew.
      set lockup [odb::dbInst_create [block] $lockup_master_db scan_lockup_$index]
      $lockup setLocation {*}[$previous_flop getLocation]
      $lockup setPlacementStatus PLACED
      [$lockup findITerm D] connect $previous
      [$lockup findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set previous [output_net $lockup Q]
      puts $report "$index lockup [$lockup getName]"
    }
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop QN]
    set previous_flop $flop
    set previous_domain $domain
    puts $report "$index $position $domain [$flop getName]"
    incr position
  }

  # Drive scan_out from the last flop, through the port buffer where the netlist has one
  set port [[block] findBTerm scan_out\[$index\]]
  set iterm [driver [$port getNet]]
  if {$iterm ne "" && [[$iterm getInst] findITerm A] ne "NULL"} {
    [[$iterm getInst] findITerm A] connect $previous
  } else {
    $port connect $previous
  }
  puts "chain $index: $position flops"
}
close $report

# Remove the tie cells that drove scan_out and now drive nothing
foreach inst [[block] getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# Build the scan_en tree, loads grouped along the same bands
set scan_en [[block] findNet scan_en]
set loads {}
foreach iterm [$scan_en getITerms] {
  lappend loads $iterm
}
foreach flop [concat $core_flops $axi_flops] {
  lappend loads [$flop findITerm SE]
}
foreach iterm $loads {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
}
set level 0
set buffer_master [[ord::get_db] findMaster $scan_en_buffer]
while {[llength $loads] > $scan_en_fanout || $level == 0} {
  set by_inst {}
  foreach iterm $loads {
    dict lappend by_inst [$iterm getInst] $iterm
  }
  set ordered {}
  foreach inst [serpentine [dict keys $by_inst]] {
    lappend ordered {*}[dict get $by_inst $inst]
  }
  if {$level > 0} {
    set buffer_master [[ord::get_db] findMaster $scan_en_trunk_buffer]
  }
  set drivers {}
  for {set first 0} {$first < [llength $ordered]} {incr first $scan_en_fanout} {
    set group [lrange $ordered $first [expr {$first + $scan_en_fanout - 1}]]
    set name scan_en_l${level}_[llength $drivers]
    set buffer [odb::dbInst_create [block] $buffer_master ${name}_buffer]
    set net [odb::dbNet_create [block] $name]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend drivers [$buffer findITerm A]
  }
  puts "scan_en level $level: [llength $drivers] buffers"
  set loads $drivers
  incr level
}
foreach iterm $loads {
  $iterm connect $scan_en
}

# Legalize the new cells, so that no cell stands in the keep-out, and connect their supplies
detailed_placement
global_connect

run_hook post_scan
save_stage 4_scan
write_def $result_dir/4_scan.def
write_verilog -remove_cells [list $tap_master] $result_dir/4_scan.v
stage_time scan $start
