# Floorplan and scan check

source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file [env_or CHECK_DEF $result_dir/4_scan.def]
set fault [env_or CHECK_FAULT ""]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $def_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set passed 0
set failed 0

proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc um {dbu} {
  return [expr {double($dbu) / [$::block getDefUnits]}]
}

proc dbu {microns} {
  return [expr {round($microns * [$::block getDefUnits])}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

# Expected keep-out from the settings
set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set keepout_x0 [expr {[$core xMin] + round([lindex $keepout_fraction 0] * $width / $site_width) * $site_width}]
set keepout_y0 [expr {[$core yMin] + round([lindex $keepout_fraction 1] * $height / $row_height) * $row_height}]
set keepout_x1 [expr {$keepout_x0 + int(ceil([dbu $keepout_size] / double($site_width))) * $site_width}]
set keepout_y1 [expr {$keepout_y0 + int(ceil([dbu $keepout_size] / double($row_height))) * $row_height}]

# Inject a known fault on request, to see the check fail
switch $fault {
  "" {}
  keepout {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE" && ![$inst isFixed]} {
        $inst setLocation [expr {($keepout_x0 + $keepout_x1) / 2}] [expr {($keepout_y0 + $keepout_y1) / 2}]
        puts "fault: moved [$inst getName] into the keep-out"
        break
      }
    }
  }
  pin {
    set bterm [$block findBTerm {ce_data[0]}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set box_width [expr {[$box xMax] - [$box xMin]}]
        set box_height [expr {[$box yMax] - [$box yMin]}]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer [expr {[$die xMax] - $box_width}] [$box yMin] [$die xMax] [expr {[$box yMin] + $box_height}]
      }
    }
    puts "fault: moved ce_data\[0\] to the east edge"
  }
  default {
    error "unknown fault $fault (keepout or pin)"
  }
}

# Die outline and utilization
set die_ratio [expr {double([$die dx]) / [$die dy]}]
lassign $die_size die_width die_height
check outline [expr {abs($die_ratio - $aspect_ratio) < 0.001 && abs([um [$die dx]] - $die_width) < 0.001
  && abs([um [$die dy]] - $die_height) < 0.001}] \
  [format "die %.3f x %.3f um, %.4f to 1, fixed at %.3f x %.3f um" [um [$die dx]] [um [$die dy]] $die_ratio \
  $die_width $die_height]

set cell_area 0.0
set cells 0
set slvt 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set utilization [expr {($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]

# Report the utilization beside the figure that fixed the outline
puts [format "utilization: %.2f %% of the core, the outline was fixed at %.0f %% starting utilization" \
  [expr {100 * $utilization}] [expr {100 * $start_utilization}]]

set share [expr {double($slvt) / $cells}]
check slvt [expr {$share <= $slvt_max_share}] \
  [format "%d of %d cells, %.1f %%, at most %.0f %%" $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_max_share}]]

# Keep-out
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0 && [$box xMax] >= $keepout_x1 && [$box yMax] >= $keepout_y1} {
    set blocked 1
  }
}
check keepout_placement $blocked [format "placement blockage over %.3f %.3f %.3f %.3f" \
  [um $keepout_x0] [um $keepout_y0] [um $keepout_x1] [um $keepout_y1]]

set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0 && [$box xMax] >= $keepout_x1 && [$box yMax] >= $keepout_y1} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
set missing {}
foreach name $keepout_layers {
  if {$name ni $obstructed} {
    lappend missing $name
  }
}
check keepout_routing [expr {[llength $missing] == 0}] "routing blockages on $keepout_layers, missing: [expr {$missing eq {} ? {none} : $missing}]"

set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
    lappend intruders [$inst getName]
  }
}
check keepout_cells [expr {[llength $intruders] == 0}] "[llength $intruders] cells inside [lrange $intruders 0 2]"

set open_levels {}
foreach name $keepout_layers {
  lappend open_levels [$tech findLayer $name]
}
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![overlaps $sbox $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
        continue
      }
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layer [$via getBottomLayer]
      } else {
        set layer [$sbox getTechLayer]
      }
      if {$layer in $open_levels} {
        incr shapes
      }
    }
  }
}
check keepout_grid [expr {$shapes == 0}] "$shapes supply shapes on M1 to M5 inside"

# Macros
set sram_y {}
set errors {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  regexp {u_bank_(\d+)} [$inst getName] -> bank
  set box [$inst getBBox]
  set slot [expr {$bank % 4}]
  if {$bank in $sram_set_a} {
    set want [lindex $sram_orient_north $slot]
    if {[$box yMax] != [$core yMax]} {
      lappend errors "bank $bank not flush with the north edge"
    }
  } else {
    set want [lindex $sram_orient_south $slot]
    if {[$box yMin] != [$core yMin]} {
      lappend errors "bank $bank not flush with the south edge"
    }
  }
  if {[$inst getOrient] ne $want} {
    lappend errors "bank $bank is [$inst getOrient], not $want"
  }
  set sram_x($bank) [$box xMin]
  set sram_x1($bank) [$box xMax]
}
foreach set [list $sram_set_a $sram_set_b] {
  lassign $set first second third fourth
  foreach {west east} [list $first $second $third $fourth] {
    set gap [um [expr {$sram_x($east) - $sram_x1($west)}]]
    if {abs($gap - $sram_channel) > 0.001} {
      lappend errors "channel between banks $west and $east is $gap um"
    }
  }
  if {$sram_x($third) < $sram_x1($second)} {
    lappend errors "banks $second and $third overlap"
  }
}
check sram_rows [expr {[llength $errors] == 0 && [array size sram_x] == 8}] \
  [expr {$errors eq {} ? "8 banks flush in two rows, pins facing their channels" : [join $errors "; "]}]

set covered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      incr covered
    }
  }
}
check macro_rows [expr {$covered == 0}] "$covered cell rows under macros"

# Pin sides
set sram_east 0
foreach bank $sram_set_b {
  set sram_east [expr {max($sram_east, $sram_x1($bank))}]
}
set errors {}
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    lappend errors "$name has no pin"
    continue
  }
  set box [$bpin getBBox]
  set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
  if {[$layer getRoutingLevel] < [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
      || [$layer getRoutingLevel] > [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]} {
    lappend errors "$name is on [$layer getName]"
  }
  set side ""
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  }
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[string match ce_* $name]} {
    set ok [expr {$side eq "west"}]
  } elseif {[string match rpt_* $name]} {
    set ok [expr {$side eq "east"}]
  } elseif {$name eq "clk"} {
    set ok [expr {$side eq "south" && abs($center_x - [$die xMax] / 2) <= [dbu $clock_pin_gap]}]
  } else {
    set ok [expr {$side eq "south" && $center_x > $sram_east}]
  }
  if {!$ok} {
    lappend errors "$name on the [expr {$side eq {} ? {inside} : $side}] side at [um $center_x]"
  }
  incr pins
}
check pins [expr {[llength $errors] == 0}] \
  [expr {$errors eq {} ? "$pins pins on their edges and layers" : [join [lrange $errors 0 4] "; "]}]

# Routing and supply layers
set top_signal [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && $layer ne "" && [$layer getRoutingLevel] > $top_signal} {
        incr high_wires
      }
    }
    odb::delete_dbWireDecoder $decoder
  }
  if {[llength [$net getSWires]] > 0} {
    incr high_wires
  }
}
check signal_layers [expr {$high_wires == 0 && $max_routing_layer eq [lindex $signal_layers 1]}] \
  "$high_wires signal shapes above [lindex $signal_layers 1], the router's top layer $max_routing_layer"

set errors {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set layers {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        lappend layers [[$sbox getTechLayer] getName]
      }
    }
  }
  foreach layer $supply_layers {
    if {$layer ni $layers} {
      lappend errors "$name has no $layer straps"
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $pin_layers] ne [lindex $supply_layers end]} {
    lappend errors "$name pins on [lsort -unique $pin_layers]"
  }
}
check supply_layers [expr {[llength $errors] == 0}] \
  [expr {$errors eq {} ? "VDD and VSS strapped on $supply_layers, pins on [lindex $supply_layers end]" : [join $errors "; "]}]

# Scan chains
proc clock_port {net} {
  if {[info exists ::clock_port_of($net)]} {
    return $::clock_port_of($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set source [$inst findITerm CLK]
        if {$source eq "NULL"} {
          set source [$inst findITerm A]
        }
        if {$source ne "NULL" && [$source getNet] ne "NULL"} {
          set port [clock_port [$source getNet]]
        }
      }
    }
  }
  set ::clock_port_of($net) $port
  return $port
}

# Follow a scan net through buffers and inverters to the next chain element
proc next_stage {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list lockup $inst]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF)} $master]} {
    incr flops
  }
}
set on_chain 0
set errors {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  set length 0
  set domains {}
  set lockups 0
  while {1} {
    set stages [next_stage $net]
    if {[llength $stages] != 1} {
      lappend errors "chain $index forks or stops after $length flops at [$net getName] ([llength $stages] ways)"
      break
    }
    lassign [lindex $stages 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$index\]"} {
        lappend errors "chain $index ends at $item"
      }
      break
    }
    if {$kind eq "lockup"} {
      incr lockups
      set net [[$item findITerm Q] getNet]
      continue
    }
    if {[info exists seen($item)]} {
      lappend errors "chain $index loops at [$item getName]"
      break
    }
    set seen($item) 1
    set domain [clock_port [[$item findITerm CLK] getNet]]
    if {[lindex $domains end] ne $domain} {
      lappend domains $domain
    }
    incr length
    set net [[$item findITerm QN] getNet]
  }
  incr on_chain $length
  set want [expr {$index == $scan_chains - 1 ? {aclk clk} : {clk}}]
  if {$domains ne $want} {
    lappend errors "chain $index runs through the clocks $domains"
  }
  if {$lockups != ($index == $scan_chains - 1 ? 1 : 0)} {
    lappend errors "chain $index has $lockups lockup latches"
  }
  puts "chain $index: $length flops, clocks $domains"
}
if {$on_chain != $flops} {
  lappend errors "$on_chain of $flops flops on a chain"
}
check scan [expr {[llength $errors] == 0}] \
  [expr {$errors eq {} ? "$scan_chains chains hold all $flops flops" : [join [lrange $errors 0 4] "; "]}]

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
