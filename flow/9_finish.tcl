# Final database and hand-off files

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source $repo_dir/scripts/clock_report.tcl
set start [clock seconds]
set ::clock_tree_built 1
load_stage 8_eco
run_hook pre_finish

# Give M8 and M9 the resistance of the extraction rules, which the platform leaves out
dict for {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

# Write the final database, DEF and netlist before extraction
save_stage 9_final
write_def $result_dir/9_final.def
write_verilog -remove_cells $physical_only_cells $result_dir/9_final.v

# Write the abstract with every layer closed over the block
set lef_file $result_dir/9_final.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# Open the monitor keep-out on M1 to M5 in the abstract, so that the chip may use those layers there
set keepout [[lindex [[block] getBlockages] 0] getBBox]
set die [[block] getDieArea]
lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {dbu_um $value}] die_x0 die_y0 die_x1 die_y1
lassign [lmap value [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]] {dbu_um $value}] hole_x0 hole_y0 hole_x1 hole_y1
set around [list \
  [list $die_x0 $die_y0 $die_x1 $hole_y0] \
  [list $die_x0 $hole_y1 $die_x1 $die_y1] \
  [list $die_x0 $hole_y0 $hole_x0 $hole_y1] \
  [list $hole_x1 $hole_y0 $die_x1 $hole_y1]]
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
    if {$layer in $keepout_layers} {
      foreach box $around {
        puts $out [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$box]
      }
    }
    continue
  } elseif {$in_obstruction && $layer in $keepout_layers && [regexp {^\s*RECT} $line]} {
    continue
  }
  puts $out $line
}
close $out
puts [format "abstract: keep-out open on %s at %.3f %.3f %.3f %.3f" $keepout_layers $hole_x0 $hole_y0 $hole_x1 $hole_y1]

# Extract the routed wires and write them for the netlist
extract_for_timing $result_dir/9_final.spef

# Report the final timing and the clock tree
clock_report $report_dir/9_final_clock.txt [dict keys $corners]
set eco_summary [open $report_dir/8_eco.txt r]
regexp -line {^router_violations (\d+)} [read $eco_summary] -> violations
close $eco_summary
stage_summary 9_final [list router_violations $violations]
report_clock_skew > $report_dir/9_final_skew.txt

run_hook post_finish
stage_time finish $start
