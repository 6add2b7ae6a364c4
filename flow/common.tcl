# Shared stage set-up

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
file mkdir $result_dir $report_dir

proc run_hook {name} {
  if {[info exists ::env(PNR_HOOK_DIR)]} {
    set hook [file join $::env(PNR_HOOK_DIR) $name.tcl]
    if {[file exists $hook]} {
      puts "hook $name"
      source $hook
    }
  }
}

# The SRAM has one typical view, read again for each corner
proc load_libraries {} {
  define_corners {*}[dict keys $::corners]
  dict for {corner tag} $::corners {
    foreach lib [corner_libs $tag] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::sram_lib
  }
}

proc load_lefs {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::sram_lef
}

# Constraints and wire values for every stage
proc load_timing {} {
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::dont_use_cells
}

# Routing layers need the tracks of the floorplan
proc load_routing {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
  set_global_routing_layer_adjustment $::min_routing_layer-$::max_routing_layer $::routing_adjustment
}

proc load_stage {name} {
  load_libraries
  read_db $::result_dir/$name.odb
  load_timing
  load_routing
}

proc save_stage {name} {
  write_db $::result_dir/$name.odb
  puts "saved $::result_dir/$name.odb"
}

proc block {} {
  return [ord::get_db_block]
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc dbu_um {value} {
  return [ord::dbu_to_microns $value]
}

# Free tracks per micron on a layer, less those that its straps take with a track of spacing
proc free_tracks {name} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  set pitch [dbu_um [$layer getPitch]]
  set free 1.0
  set strap_name strap_[string tolower $name]
  if {[info exists ::$strap_name]} {
    set strap [set ::$strap_name]
    set free [expr {1.0 - 2 * ([dict get $strap width] + $pitch) / [dict get $strap pitch]}]
  }
  return [expr {$free / $pitch}]
}
proc stage_time {name start} {
  set seconds [expr {[clock seconds] - $start}]
  puts [format "stage %s took %d s" $name $seconds]
  set out [open $::report_dir/runtime.txt a]
  puts $out "$name $seconds"
  close $out
}
