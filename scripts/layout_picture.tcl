# Layout picture

source [file join [file dirname [info script]] .. flow settings.tcl]
set def_file $::env(PICTURE_DEF)
set image_file $::env(PICTURE_FILE)
set image_width [env_or PICTURE_WIDTH 900]
set heat_map [env_or PICTURE_HEAT_MAP ""]
set routing_layers [env_or PICTURE_ROUTING_LAYERS ""]
set highlight [env_or PICTURE_HIGHLIGHT ""]
set area [env_or PICTURE_AREA ""]

puts "picture: reading $def_file"
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_def $def_file

# Draw the cells, macros and blockages in a window of its own, with the fill left out, and the
# wires too unless some layers are asked for
proc draw_picture {} {
  gui::fit
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Shape Types/Special Routing/*" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  if {$::routing_layers ne ""} {
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Layers/*" visible false
    foreach layer $::routing_layers {
      gui::set_display_controls "Layers/$layer" visible true
    }
  }
  if {$::highlight ne ""} {
    select -type Inst -name $::highlight -highlight 0
  }
  if {$::heat_map ne ""} {
    gui::set_display_controls "Heat Maps/$::heat_map" visible true
  }
  puts "picture: writing $::image_file"
  set options [list -width $::image_width]
  if {$::area ne ""} {
    lappend options -area $::area
  }
  save_image {*}$options $::image_file
}
gui::show draw_picture false
