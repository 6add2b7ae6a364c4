# Timing views and constraints of the final block

source [file join [file dirname [info script]] common.tcl]
set kind $::env(VIEW_KIND)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set view_dir $result_dir/views
file mkdir $view_dir

# Read the libraries of one corner only. With both loaded, the fast view would take the slow clock-to-output.
define_corners $corner
foreach lib [corner_libs [dict get $corners $corner]] {
  read_liberty $lib
}
read_liberty $sram_lib
read_db $result_dir/9_final.odb

# Leave set_driving_cell out of the constraints of a timing view, because the model would count
# the driver of the clock port into every arc
set sdc_file $repo_dir/constraints/$mode.sdc
if {$kind eq "liberty"} {
  set source [open $sdc_file r]
  set text [read $source]
  close $source
  set sdc_file $view_dir/${mode}_without_drivers.sdc
  set stripped [open $sdc_file w]
  foreach line [split $text \n] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      puts $stripped $line
    }
  }
  close $stripped
}

# Time the final block on its extracted wires, the ports against the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
read_spef $result_dir/9_final.spef

# Write the Liberty model of the corner, or the constraints of the mode as the block applies them
if {$kind eq "liberty"} {
  set view_file $view_dir/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner $view_file
} else {
  set view_file $view_dir/${design}_$mode.sdc
  write_sdc $view_file
}
puts "view $kind $corner $mode: $view_file"
