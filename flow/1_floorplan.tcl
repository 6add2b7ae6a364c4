# Floorplan

source [file join [file dirname [info script]] common.tcl]
set start [clock seconds]

# Read the synthesized netlist
load_libraries
load_lefs
read_verilog $netlist_file
link_design $design
load_timing
run_hook pre_floorplan

set db [ord::get_db]
set tech [$db getTech]

proc master_area {master} {
  return [expr {[dbu_um [$master getWidth]] * [dbu_um [$master getHeight]]}]
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || $master eq ""} {
    error "no library cell $name"
  }
  return $master
}

proc round_to {value step} {
  return [expr {round($value / $step) * $step}]
}

proc ceil_to {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Cells whose names match a pattern, and their area
proc pattern_cells {pattern} {
  set insts {}
  set area 0.0
  foreach inst [[block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend insts $inst
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  if {[llength $insts] == 0} {
    error "no instance matches $pattern"
  }
  return [list $insts $area]
}

# Exclusive region of boxes {x0 y0 x1 y1} in microns, holding the given cells
proc exclusive_region {name boxes insts} {
  set region [odb::dbRegion_create [block] $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {um $value}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  return $region
}

proc boxes_overlap {a b} {
  lassign $a a_x0 a_y0 a_x1 a_y1
  lassign $b b_x0 b_y0 b_x1 b_y1
  return [expr {$a_x0 < $b_x1 && $b_x0 < $a_x1 && $a_y0 < $b_y1 && $b_y0 < $a_y1}]
}

# Measure the netlist and the scan swap's growth
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set swap_growth 0.0
set srams {}
set netlist_cells 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    if {[$master getName] eq $sram_master} {
      lappend srams $inst
    }
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr netlist_cells
  if {[regexp {^(DFFHQNx\d)_(ASAP7_75t_\w+)$} [$master getName] -> kind suffix]} {
    set twin [find_master [dict get $scan_swap $kind]_$suffix]
    set swap_growth [expr {$swap_growth + [master_area $twin] - [master_area $master]}]
    incr flop_count
  }
}
if {[llength $srams] != 8} {
  error "expected 8 instances of $sram_master, found [llength $srams]"
}

# Count the scan_en tree and the lockup latch with the scan cells
set scan_extra [master_area [find_master $lockup_master]]
set loads $flop_count
set buffer $scan_en_buffer
while {$loads > $scan_en_fanout} {
  set loads [expr {int(ceil(double($loads) / $scan_en_fanout))}]
  set scan_extra [expr {$scan_extra + $loads * [master_area [find_master $buffer]]}]
  set buffer $scan_en_trunk_buffer
}
set scan_cell_area [expr {$cell_area + $swap_growth + $scan_extra}]

# Take the fixed outline
foreach lib [$db getLibs] {
  foreach candidate [$lib getSites] {
    if {[$candidate getClass] eq "CORE"} {
      set site [$candidate getName]
      set site_width [dbu_um [$candidate getWidth]]
      set row_height [dbu_um [$candidate getHeight]]
    }
  }
}
lassign $die_size die_width die_height
lassign $core_box core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $platform_dir/openRoad/make_tracks.tcl

# Stop unless both flush SRAM rows have their M4 pins on the M4 tracks.
# The south row is flipped, so its pins count from the macro's top edge.
set sram_master_db [find_master $sram_master]
set sram_width [dbu_um [$sram_master_db getWidth]]
set sram_height [dbu_um [$sram_master_db getHeight]]
set pin_layer {}
set pin_offset {}
foreach mterm [$sram_master_db getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set center [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$pin_offset eq "" || $center < $pin_offset} {
        set pin_offset $center
        set pin_layer [$box getTechLayer]
      }
    }
  }
}
set track_y [[[block] findTrackGrid $pin_layer] getGridY]
set track_origin [lindex $track_y 0]
set track_pitch [expr {[lindex $track_y 1] - $track_origin}]
proc on_track {y} {
  return [expr {($y - $::track_origin) % $::track_pitch == 0}]
}
set south_pin [expr {[um $core_y0] + [um $sram_height] - $pin_offset}]
set north_pin [expr {[um $core_y1] - [um $sram_height] + $pin_offset}]
if {![on_track $south_pin] || ![on_track $north_pin]} {
  error "the SRAM pins of the fixed core are off the [$pin_layer getName] tracks"
}

set core_area [expr {$core_width * $core_height}]
set utilization [expr {($scan_cell_area + $macro_area) / $core_area}]

puts [format "cells %d, flops %d, cell area %.1f um2" $netlist_cells $flop_count $cell_area]
puts [format "scan swap %.1f um2, scan_en tree and lockup %.1f um2, after scan %.1f um2" \
  $swap_growth $scan_extra $scan_cell_area]
puts [format "macros %.1f um2, core %.3f x %.3f um (%.3f:1), die %.3f x %.3f um" \
  $macro_area $core_width $core_height [expr {$core_width / $core_height}] $die_width $die_height]
puts [format "starting utilization %.2f %%, against the %.0f %% that fixed the outline" \
  [expr {100 * $utilization}] [expr {100 * $start_utilization}]]

# Place set A on the north edge and set B on the south edge
set bank_x {}
for {set slot 0} {$slot < 4} {incr slot} {
  lappend bank_x [expr {$core_x0 + $slot * $sram_width + ($slot / 2 + $slot % 2) * $sram_channel}]
}
foreach inst $srams {
  if {![regexp {u_bank_(\d+)} [$inst getName] -> bank]} {
    error "cannot tell the bank of [$inst getName]"
  }
  set slot [expr {$bank % 4}]
  if {$bank in $sram_set_a} {
    set y [expr {$core_y1 - $sram_height}]
    set orient [lindex $sram_orient_north $slot]
  } else {
    set y $core_y0
    set orient [lindex $sram_orient_south $slot]
  }
  place_macro -macro_name [$inst getName] -location [list [lindex $bank_x $slot] $y] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "bank $bank [$inst getName] at [lindex $bank_x $slot] $y $orient"
}
set sram_east [expr {[lindex $bank_x 3] + $sram_width}]

# Cut the monitor keep-out from placement and from M1 to M5
set keepout_x0 [expr {$core_x0 + [round_to [expr {[lindex $keepout_fraction 0] * $core_width}] $site_width]}]
set keepout_y0 [expr {$core_y0 + [round_to [expr {[lindex $keepout_fraction 1] * $core_height}] $row_height]}]
set keepout_x1 [expr {$keepout_x0 + [ceil_to $keepout_size $site_width]}]
set keepout_y1 [expr {$keepout_y0 + [ceil_to $keepout_size $row_height]}]
set keepout_box [list [um $keepout_x0] [um $keepout_y0] [um $keepout_x1] [um $keepout_y1]]
odb::dbBlockage_create [block] {*}$keepout_box
foreach name $keepout_layers {
  odb::dbObstruction_create [block] [$tech findLayer $name] {*}$keepout_box
}
puts [format "keep-out %.3f %.3f %.3f %.3f" $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

# Cut the rows at the keep-out, and the rows on either side of it, whose shared rails would lie on its edge
lassign $keepout_box box_x0 box_y0 box_x1 box_y1
set box_y0 [expr {$box_y0 - [um $row_height]}]
set box_y1 [expr {$box_y1 + [um $row_height]}]
foreach row [[block] getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $box_y1 || [$box yMax] <= $box_y0 || [$box xMax] <= $box_x0 || [$box xMin] >= $box_x1} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set pitch [$row getSpacing]
  odb::dbRow_destroy $row
  if {[$box xMin] < $box_x0} {
    odb::dbRow_create [block] ${name}_west $row_site [$box xMin] [$box yMin] $orient HORIZONTAL \
      [expr {($box_x0 - [$box xMin]) / $pitch}] $pitch
  }
  if {[$box xMax] > $box_x1} {
    odb::dbRow_create [block] ${name}_east $row_site $box_x1 [$box yMin] $orient HORIZONTAL \
      [expr {([$box xMax] - $box_x1) / $pitch}] $pitch
  }
}

# Spread a group of ports about the middle of its span, a whole number of tracks apart
proc spread_pins {ports edge from to} {
  if {[llength $ports] == 0} {
    return
  }
  if {$edge in {west east}} {
    set layer $::pin_layer_horizontal
    set size [list $::pin_length [dbu_um [[[[ord::get_db] getTech] findLayer $layer] getWidth]]]
  } else {
    set layer $::pin_layer_vertical
    set size [list [dbu_um [[[[ord::get_db] getTech] findLayer $layer] getWidth]] $::pin_length]
  }
  set track [dbu_um [[[[ord::get_db] getTech] findLayer $layer] getPitch]]
  set pitch [expr {min($::max_pin_pitch, ($to - $from) / [llength $ports])}]
  set pitch [expr {floor($pitch / $track) * $track}]
  if {$pitch < $track} {
    error "[llength $ports] pins do not fit on the $edge edge between $from and $to"
  }
  set position [expr {($from + $to - $pitch * ([llength $ports] - 1)) / 2.0}]
  foreach port $ports {
    switch $edge {
      west  {set location [list 0 $position]}
      east  {set location [list $::die_width $position]}
      south {set location [list $position 0]}
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# Sort port names with bus bits in numeric order
proc port_order {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> name_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> name_b bit_b
  set order [string compare $name_a $name_b]
  if {$order != 0} {
    return $order
  }
  return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -command port_order $names]
}

# Place the pins by interface
set west_ports [ports_matching ce_*]
set east_ports [ports_matching rpt_*]
set south_west_ports [concat [ports_matching scan_in*] [ports_matching scan_out*] [ports_matching rst_n]]
set south_east_ports [concat [ports_matching aclk] [ports_matching aresetn] [ports_matching s_axi_*]]
set sram_clearance [expr {$sram_height + $sram_halo + $pin_edge_gap}]
spread_pins $west_ports west [expr {$core_y0 + $sram_clearance}] [expr {$core_y1 - $sram_clearance}]
spread_pins $east_ports east [expr {$core_y0 + $pin_edge_gap}] [expr {$core_y1 - $pin_edge_gap}]
set clock_x [expr {$die_width / 2.0}]
spread_pins $south_west_ports south [expr {$sram_east + $sram_halo + $pin_edge_gap}] [expr {$clock_x - 2 * $clock_pin_gap}]

# Put scan_en beside the clock pin, because it reaches the test enable of every clock gate
# along the trunk, and the gate of the whole sweep engine is clocked early at its end
spread_pins scan_en south [expr {$clock_x - $clock_pin_gap - 0.5}] [expr {$clock_x - $clock_pin_gap + 0.5}]
spread_pins $south_east_ports south [expr {$clock_x + $clock_pin_gap}] [expr {$core_x1 - $pin_edge_gap}]
spread_pins clk south [expr {$clock_x - 0.5}] [expr {$clock_x + 0.5}]

set placed_ports [concat $west_ports $east_ports $south_west_ports scan_en $south_east_ports clk]
foreach bterm [[block] getBTerms] {
  if {[lsearch -exact $placed_ports [$bterm getName]] < 0 && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
    error "port [$bterm getName] has no edge"
  }
}

# Swap every flop for its scan twin
source [file join [file dirname [info script]] scan_swap.tcl]

# Count the nets that cross the candidate-network boundary
lassign [pattern_cells $fence_pattern] fence_insts fence_cell_area
foreach inst $fence_insts {
  set in_fence($inst) 1
}
set crossings 0
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set inside 0
  set outside [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {[info exists in_fence([$iterm getInst])]} {
      set inside 1
    } else {
      set outside 1
    }
  }
  if {$inside && $outside} {
    incr crossings
  }
}

# Free tracks per micron of fence edge on the layers that cross it
set across_vertical_edge 0.0
set across_horizontal_edge 0.0
foreach name $fence_layers {
  if {[[$tech findLayer $name] getDirection] eq "HORIZONTAL"} {
    set across_vertical_edge [expr {$across_vertical_edge + [free_tracks $name]}]
  } else {
    set across_horizontal_edge [expr {$across_horizontal_edge + [free_tracks $name]}]
  }
}

# Size the fence for its edge tracks, or for its cells if they need more, at the set
# ratio of width to height. The keep-out gap limits the width and the SRAM rows the height.
set needed [expr {$crossings / $fence_track_use}]
set inner_area [expr {$fence_cell_area / $fence_density}]
set track_height [expr {$needed / (2 * ($across_vertical_edge + $fence_aspect * $across_horizontal_edge))}]
set area_height [expr {$fence_channel + sqrt($inner_area / $fence_aspect)}]
set fence_west [expr {$sram_east + $sram_halo}]
set fence_east [expr {$keepout_x0 - $fence_keepout_gap}]
set center_x [expr {$fence_west + $fence_position * ($fence_east - $fence_west)}]
set center_y [expr {($core_y0 + $core_y1) / 2.0}]
set width_limit [expr {2 * min($fence_east - $center_x, $center_x - $fence_west)}]
set height_limit [expr {$core_height - 2 * ($sram_height + $sram_halo)}]
set fence_width [expr {max($fence_aspect * $track_height, $fence_channel + sqrt($inner_area * $fence_aspect))}]
if {$fence_width > $width_limit} {
  set fence_width $width_limit
}
set fence_height [expr {max(($needed - 2 * $fence_width * $across_horizontal_edge) / (2 * $across_vertical_edge),
  $fence_channel + $inner_area / ($fence_width - $fence_channel))}]
set fence_width [ceil_to $fence_width [expr {2 * $site_width}]]
if {$fence_width > $width_limit} {
  set fence_width [expr {floor($width_limit / (2 * $site_width)) * 2 * $site_width}]
}
set fence_height [ceil_to $fence_height [expr {2 * $row_height}]]
if {$fence_height > $height_limit} {
  puts [format "WARNING fence needs %.1f um of height, %.1f fit between the SRAM rows" $fence_height $height_limit]
  set fence_height [expr {floor($height_limit / (2 * $row_height)) * 2 * $row_height}]
}
set capacity [expr {2 * ($fence_width * $across_horizontal_edge + $fence_height * $across_vertical_edge)}]
set fence_x0 [round_to [expr {$center_x - $fence_width / 2}] $site_width]
set fence_y0 [expr {$core_y0 + [round_to [expr {$center_y - $core_y0 - $fence_height / 2}] $row_height]}]
set fence_x1 [expr {$fence_x0 + $fence_width}]
set fence_y1 [expr {$fence_y0 + $fence_height}]
puts [format "fence: %d crossing nets, %.2f tracks/um across west and east, %.2f across north and south" \
  $crossings $across_vertical_edge $across_horizontal_edge]
puts [format "fence: height %.1f um for the edge tracks, %.1f um for %.1f um2 of cells" $track_height $area_height $fence_cell_area]
puts [format "fence %.3f x %.3f um at %.3f %.3f, edge tracks %.0f, use %.1f %%" \
  $fence_width $fence_height $fence_x0 $fence_y0 $capacity [expr {100.0 * $crossings / $capacity}]]

# Split the fence in four around a cross of open rows for buffers
set half_gap [expr {$fence_channel / 2.0}]
set split_x [round_to [expr {($fence_x0 + $fence_x1) / 2.0}] $site_width]
set split_y [expr {$core_y0 + [round_to [expr {($fence_y0 + $fence_y1) / 2.0 - $core_y0}] $row_height]}]
set fence_boxes {}
foreach {x0 x1} [list $fence_x0 [expr {$split_x - $half_gap}] [expr {$split_x + $half_gap}] $fence_x1] {
  foreach {y0 y1} [list $fence_y0 [expr {$split_y - $half_gap}] [expr {$split_y + $half_gap}] $fence_y1] {
    set x0 [round_to $x0 $site_width]
    set x1 [round_to $x1 $site_width]
    set y0 [expr {$core_y0 + [round_to [expr {$y0 - $core_y0}] $row_height]}]
    set y1 [expr {$core_y0 + [round_to [expr {$y1 - $core_y0}] $row_height]}]
    lappend fence_boxes [list $x0 $y0 $x1 $y1]
  }
}
exclusive_region cand_net $fence_boxes $fence_insts
puts "fence holds [llength $fence_insts] cells"

# Region of the rank-2 evaluators, east of the network at its height and south of the keep-out,
# sized for their cells at the placement density
lassign [pattern_cells $eval_pattern] eval_insts eval_area
set eval_x0 [round_to [expr {$fence_x1 + $fence_channel}] $site_width]
set eval_y0 $fence_y0
set eval_y1 [expr {$core_y0 + floor(($keepout_y0 - $eval_keepout_gap - $core_y0) / $row_height) * $row_height}]
set eval_x1 [expr {$eval_x0 + [ceil_to [expr {$eval_area / $eval_density / max($eval_y1 - $eval_y0, $row_height)}] $site_width]}]
set eval_box [list $eval_x0 $eval_y0 $eval_x1 $eval_y1]

# Stop unless the region lies inside the core, clear of the keep-out, the network's region and
# the SRAMs with their halo
if {$eval_y1 <= $eval_y0 || $eval_x0 < $core_x0 || $eval_y0 < $core_y0 || $eval_x1 > $core_x1 || $eval_y1 > $core_y1} {
  error [format "rank-2 region %.3f %.3f %.3f %.3f does not fit in the core" {*}$eval_box]
}
set obstacles [list keep-out [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1] \
  "network region" [list $fence_x0 $fence_y0 $fence_x1 $fence_y1]]
foreach inst $srams {
  set bbox [$inst getBBox]
  lappend obstacles [$inst getName] [list [expr {[dbu_um [$bbox xMin]] - $sram_halo}] [expr {[dbu_um [$bbox yMin]] - $sram_halo}] \
    [expr {[dbu_um [$bbox xMax]] + $sram_halo}] [expr {[dbu_um [$bbox yMax]] + $sram_halo}]]
}
foreach {what box} $obstacles {
  if {[boxes_overlap $eval_box $box]} {
    error [format "rank-2 region %.3f %.3f %.3f %.3f overlaps the %s" {*}$eval_box $what]
  }
}
exclusive_region rank2 [list $eval_box] $eval_insts
puts [format "rank-2 region %.3f x %.3f um at %.3f %.3f for %.1f um2 of cells, %d cells" \
  [expr {$eval_x1 - $eval_x0}] [expr {$eval_y1 - $eval_y0}] $eval_x0 $eval_y0 $eval_area [llength $eval_insts]]

# Keep the figures for the plan and the floorplan check
set out [open $report_dir/floorplan.txt w]
puts $out [format "netlist_cells %d" $netlist_cells]
puts $out [format "flops %d" $flop_count]
puts $out [format "cell_area_um2 %.2f" $cell_area]
puts $out [format "scan_swap_growth_um2 %.2f" $swap_growth]
puts $out [format "scan_extra_um2 %.2f" $scan_extra]
puts $out [format "scan_cell_area_um2 %.2f" $scan_cell_area]
puts $out [format "macro_area_um2 %.2f" $macro_area]
puts $out [format "core_um %.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
puts $out [format "die_um %.3f %.3f" $die_width $die_height]
puts $out [format "start_utilization %.4f" $utilization]
puts $out [format "keepout_um %.3f %.3f %.3f %.3f" $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
puts $out [format "fence_crossings %d" $crossings]
puts $out [format "fence_cell_area_um2 %.2f" $fence_cell_area]
puts $out [format "fence_tracks_per_um %.3f %.3f" $across_vertical_edge $across_horizontal_edge]
puts $out [format "fence_um %.3f %.3f %.3f %.3f" $fence_x0 $fence_y0 $fence_x1 $fence_y1]
puts $out [format "fence_edge_use %.4f" [expr {double($crossings) / $capacity}]]
puts $out [format "rank2_um %.3f %.3f %.3f %.3f" $eval_x0 $eval_y0 $eval_x1 $eval_y1]
puts $out [format "rank2_cell_area_um2 %.2f" $eval_area]
close $out

run_hook post_floorplan
save_stage 1_floorplan
stage_time floorplan $start
