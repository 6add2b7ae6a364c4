# Monitor channel edits

# Keep-out and channel boxes in database units. The keep-out is the placement blockage that the
# floorplan drew, and the channel runs from its north side to the die's north edge.
proc monitor_boxes {} {
  set blockages [[block] getBlockages]
  if {[llength $blockages] != 1} {
    error "expected the keep-out as the one placement blockage, found [llength $blockages]"
  }
  set keepout [[lindex $blockages 0] getBBox]
  set die [[block] getDieArea]
  lassign $::monitor_channel_x channel_x0 channel_x1
  set keepout_box [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]
  set channel_box [list [um $channel_x0] [$keepout yMax] [um $channel_x1] [$die yMax]]
  if {[lindex $channel_box 0] < [$keepout xMin] || [lindex $channel_box 2] > [$keepout xMax]} {
    error "the channel at x $::monitor_channel_x um leaves the keep-out's span"
  }
  return [list $keepout_box $channel_box]
}

# Check that the channel holds its M7 tracks at the obstruction spacing from both sides
proc check_channel_tracks {channel_box} {
  set layer [[[ord::get_db] getTech] findLayer M7]
  set grid [[block] findTrackGrid $layer]
  set origins [$grid getGridX]
  set half_width [expr {[$layer getWidth] / 2}]
  set spacing [um $::monitor_spacing]
  lassign $channel_box x0 y0 x1 y1
  set count 0
  foreach x $origins {
    if {$x - $half_width >= $x0 + $spacing && $x + $half_width <= $x1 - $spacing} {
      incr count
    }
  }
  puts [format "channel: %d M7 tracks from x %.3f to %.3f um at %.3f um from its sides" $count \
    [dbu_um $x0] [dbu_um $x1] $::monitor_spacing]
  if {$count < $::monitor_channel_tracks} {
    error "the channel holds $count M7 tracks, not $::monitor_channel_tracks"
  }
  return $count
}

proc overlaps {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1}]
}

proc grown {box distance} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $distance}] [expr {$y0 - $distance}] [expr {$x1 + $distance}] [expr {$y1 + $distance}]]
}

# Opened boxes on each metal layer: the keep-out on every layer it opens, and the channel on its
# own layers
proc opened_boxes {layer_name boxes} {
  lassign $boxes keepout_box channel_box
  set opened {}
  if {$layer_name in $::monitor_keepout_layers} {
    lappend opened $keepout_box
  }
  if {$layer_name in $::monitor_channel_layers} {
    lappend opened $channel_box
  }
  return $opened
}

proc via_layers {via} {
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# Cut the supply straps over the opened boxes. A strap that crosses a box is split into the
# pieces outside it, and a via with a cut between opened layers inside a box is removed. Each
# piece must keep a via of its net, so that it stays fed. Returns the lines of the report.
proc cut_straps {boxes} {
  set lines {}
  set tech [[ord::get_db] getTech]
  foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set x0 [$sbox xMin]
        set y0 [$sbox yMin]
        set x1 [$sbox xMax]
        set y1 [$sbox yMax]
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          lassign [via_layers $via] bottom top
          if {$bottom ni $::monitor_via_layers} {
            continue
          }
          foreach box [concat [opened_boxes $bottom $boxes] [opened_boxes $top $boxes]] {
            if {[overlaps $box $x0 $y0 $x1 $y1]} {
              lappend lines [format "via %s %s %.3f %.3f %.3f %.3f removed" [$net getName] [$via getName] \
                [dbu_um $x0] [dbu_um $y0] [dbu_um $x1] [dbu_um $y1]]
              odb::dbSBox_destroy $sbox
              break
            }
          }
          continue
        }
        set layer [$sbox getTechLayer]
        set pieces [list [list $x0 $y0 $x1 $y1]]
        foreach box [opened_boxes [$layer getName] $boxes] {
          set kept {}
          foreach piece $pieces {
            lassign $piece px0 py0 px1 py1
            if {![overlaps $box $px0 $py0 $px1 $py1]} {
              lappend kept $piece
              continue
            }
            lassign $box bx0 by0 bx1 by1
            if {[$layer getDirection] eq "HORIZONTAL"} {
              if {$px0 < $bx0} {
                lappend kept [list $px0 $py0 $bx0 $py1]
              }
              if {$px1 > $bx1} {
                lappend kept [list $bx1 $py0 $px1 $py1]
              }
            } else {
              if {$py0 < $by0} {
                lappend kept [list $px0 $py0 $px1 $by0]
              }
              if {$py1 > $by1} {
                lappend kept [list $px0 $by1 $px1 $py1]
              }
            }
          }
          set pieces $kept
        }
        if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list $x0 $y0 $x1 $y1]} {
          continue
        }
        if {[$sbox getWireShapeType] ne "STRIPE"} {
          error [format "%s shape of %s on %s at %.3f %.3f %.3f %.3f lies in the opening" [$sbox getWireShapeType] \
            [$net getName] [$layer getName] [dbu_um $x0] [dbu_um $y0] [dbu_um $x1] [dbu_um $y1]]
        }
        set line [format "strap %s %s %.3f %.3f %.3f %.3f cut into" [$net getName] [$layer getName] \
          [dbu_um $x0] [dbu_um $y0] [dbu_um $x1] [dbu_um $y1]]
        odb::dbSBox_destroy $sbox
        foreach piece $pieces {
          odb::dbSBox_create $swire $layer {*}$piece STRIPE
          append line [format " (%.3f %.3f %.3f %.3f)" {*}[lmap value $piece {dbu_um $value}]]
        }
        lappend lines $line
      }
    }
  }
  check_pieces_fed $boxes
  return $lines
}

# Check that every strap piece beside an opened box still meets a via of its net
proc check_pieces_fed {boxes} {
  set unfed 0
  foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set vias {}
    set straps {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          lappend vias [list [via_layers $via] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
        } elseif {[$sbox getWireShapeType] eq "STRIPE" && [[$sbox getTechLayer] getName] in $::monitor_keepout_layers} {
          set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          foreach opened [concat {*}[lmap name {M6 M7} {opened_boxes $name $boxes}]] {
            if {[overlaps [grown $opened 1] {*}$box]} {
              lappend straps [list [[$sbox getTechLayer] getName] $box]
              break
            }
          }
        }
      }
    }
    foreach entry $straps {
      lassign $entry layer strap
      set fed 0
      foreach via $vias {
        lassign $via layers via_box
        if {$layer in $layers && [overlaps $strap {*}$via_box]} {
          set fed 1
          break
        }
      }
      if {!$fed} {
        puts [format "strap piece of %s at %.3f %.3f %.3f %.3f meets no via" [$net getName] {*}[lmap value $strap {dbu_um $value}]]
        incr unfed
      }
    }
  }
  if {$unfed > 0} {
    error "$unfed strap pieces beside the opening are not fed"
  }
}

# Block the opened boxes on M6 and M7 for the router
proc block_opening {boxes} {
  set tech [[ord::get_db] getTech]
  foreach name $::monitor_channel_layers {
    foreach box [opened_boxes $name $boxes] {
      odb::dbObstruction_create [block] [$tech findLayer $name] {*}$box
    }
  }
}

# Signal nets with a wire on M6 or M7, or a via onto either, closer than the obstruction spacing
# to an opened box, each with the layer and box of its first such shape. The distance is that
# of the nearest points, so a shape off a corner may lie inside the grown box and still be clear.
proc nets_in_opening {boxes} {
  set spacing [um $::monitor_spacing]
  set opened {}
  foreach name $::monitor_channel_layers {
    foreach box [opened_boxes $name $boxes] {
      lappend opened $box
    }
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set found {}
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set bbox [$wire getBBox]
    set near 0
    foreach box $opened {
      if {[overlaps [grown $box $spacing] [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]} {
        set near 1
      }
    }
    if {!$near} {
      continue
    }
    $shapes begin $wire
    set hit ""
    while {$hit eq "" && [$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [via_layers $via]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      foreach layer $layers {
        if {$layer ni $::monitor_channel_layers} {
          continue
        }
        foreach box $opened {
          if {[box_distance $box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] < $spacing} {
            set hit [format "%s %.3f %.3f %.3f %.3f" $layer [dbu_um [$shape xMin]] [dbu_um [$shape yMin]] \
              [dbu_um [$shape xMax]] [dbu_um [$shape yMax]]]
          }
        }
      }
    }
    if {$hit ne ""} {
      lappend found [list $net $hit]
    }
  }
  return $found
}

# Distance between a box and a shape, in database units, 0 where they touch or overlap
proc box_distance {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  set dx [expr {max(0, $bx0 - $x1, $x0 - $bx1)}]
  set dy [expr {max(0, $by0 - $y1, $y0 - $by1)}]
  return [expr {hypot($dx, $dy)}]
}

# Replace the abstract's obstructions on each opened layer by boxes around the opening. M1 to
# M5 open over the keep-out, M6 and M7 over the keep-out and the channel up to the north edge.
proc open_abstract {lef_file boxes} {
  set die [[block] getDieArea]
  lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {dbu_um $value}] die_x0 die_y0 die_x1 die_y1
  lassign [lmap value [lindex $boxes 0] {dbu_um $value}] hole_x0 hole_y0 hole_x1 hole_y1
  lassign [lmap value [lindex $boxes 1] {dbu_um $value}] channel_x0 channel_y0 channel_x1 channel_y1
  set around_keepout [list \
    [list $die_x0 $die_y0 $die_x1 $hole_y0] \
    [list $die_x0 $hole_y1 $die_x1 $die_y1] \
    [list $die_x0 $hole_y0 $hole_x0 $hole_y1] \
    [list $hole_x1 $hole_y0 $die_x1 $hole_y1]]
  set around_channel [list \
    [list $die_x0 $die_y0 $die_x1 $hole_y0] \
    [list $die_x0 $hole_y0 $hole_x0 $hole_y1] \
    [list $hole_x1 $hole_y0 $die_x1 $hole_y1] \
    [list $die_x0 $hole_y1 $channel_x0 $die_y1] \
    [list $channel_x1 $hole_y1 $die_x1 $die_y1]]
  if {$channel_y1 != $die_y1} {
    error "the channel ends at y $channel_y1 um, short of the die's north edge"
  }
  set file [open $lef_file r]
  set lines [split [read $file] \n]
  close $file
  set out [open $lef_file w]
  set in_obstruction 0
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      puts $out $line
      if {$layer in $::monitor_channel_layers} {
        set around $around_channel
      } elseif {$layer in $::monitor_keepout_layers} {
        set around $around_keepout
      } else {
        continue
      }
      foreach box $around {
        puts $out [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$box]
      }
      continue
    } elseif {$in_obstruction && $layer in $::monitor_keepout_layers && [regexp {^\s*RECT} $line]} {
      continue
    }
    puts $out $line
  }
  close $out
  puts [format "abstract: keep-out open on %s, channel open on %s from x %.3f to %.3f um up to the north edge" \
    [join $::monitor_keepout_layers {, }] [join $::monitor_channel_layers {, }] $channel_x0 $channel_x1]
}

# Signal nets with a wire or via on one of the region's layers inside the region's gcells, each
# with the layer and box of its first such shape
proc nets_in_region {} {
  lassign [gcell_span {*}[region_outline [fence_region]]] column0 column1 row0 row1
  lassign [gcell_bounds] bounds_x bounds_y
  set box [list [lindex $bounds_x $column0] [lindex $bounds_y $row0] [lindex $bounds_x $column1+1] [lindex $bounds_y $row1+1]]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set found {}
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set bbox [$wire getBBox]
    if {![overlaps $box [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]} {
      continue
    }
    $shapes begin $wire
    set hit ""
    while {$hit eq "" && [$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [via_layers $via]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      foreach layer $layers {
        if {$layer in $::fence_layers && [overlaps $box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          set hit [format "%s %.3f %.3f %.3f %.3f" $layer [dbu_um [$shape xMin]] [dbu_um [$shape yMin]] \
            [dbu_um [$shape xMax]] [dbu_um [$shape yMax]]]
          break
        }
      }
    }
    if {$hit ne ""} {
      lappend found [list $net $hit]
    }
  }
  return $found
}
