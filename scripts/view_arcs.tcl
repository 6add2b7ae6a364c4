# Liberty arcs against the final block

source [file join [file dirname [info script]] .. flow settings.tcl]
set corner $::env(ARC_CORNER)
set step $::env(ARC_STEP)
set handoff_dir $::env(HANDOFF_DIR)
set arc_dir $::env(ARC_DIR)
file mkdir $arc_dir

# Port, kind and clock port of each arc. Setup and hold count from the clock edge at the clock
# port to the data at the data port, and a clock-to-output arc from that edge to the output port.
set arcs {
  ce_data[0]     setup  clk
  ce_data[0]     hold   clk
  s_axi_wdata[5] setup  aclk
  s_axi_wdata[5] hold   aclk
  rpt_valid      max    clk
  rpt_valid      min    clk
  s_axi_rdata[0] max    aclk
  s_axi_rdata[0] min    aclk
}

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

proc port_pin {name} {
  return [sta::get_port_pin [get_ports $name]]
}

# Return {value slack endpoint} of the worst path of one arc for one edge of the data port
proc measure {port kind clock_port edge} {
  set side [expr {$kind in {setup max} ? "max" : "min"}]
  if {$kind in {setup hold}} {
    set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side]
  } else {
    set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side]
  }
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    error "no $side path for $port $edge"
  }
  set path [$worst path]
  set endpoint [get_full_name [$worst pin]]

  # Take the data and the capture clock from their ports, so that the drivers of the ports stay outside the arc
  if {$kind in {setup hold}} {
    set start [$path start_path]
    if {[get_full_name [$start pin]] ne $port} {
      error "$port: path starts at [get_full_name [$start pin]]"
    }
    set data [expr {[$worst data_arrival_time] - [$start arrival]}]
    set target [$worst target_clk_path]
    set clock_start [$target start_path]
    if {[get_full_name [$clock_start pin]] ne $clock_port} {
      error "$port: capture clock starts at [get_full_name [$clock_start pin]]"
    }
    set latency [expr {[$target arrival] - [$clock_start arrival]}]
    if {$kind eq "setup"} {
      set value [expr {$data + [$worst margin] - $latency}]
    } else {
      set value [expr {$latency + [$worst margin] - $data}]
    }
  } else {
    if {[get_full_name [lindex [$path pins] end]] ne $clock_port} {
      error "$port: path does not start at $clock_port"
    }
    set vertex [lindex [[port_pin $clock_port] vertices] 0]
    set launch [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    set value [expr {[$worst data_arrival_time] - [$launch arrival]}]
  }
  return [list [ps $value] [ps [$worst slack]] $endpoint]
}

# Write one line for each arc and edge, with the slews at the ports it joins
proc measure_all {label file_name} {
  set out [open $file_name w]
  foreach {port kind clock_port} $::arcs {
    foreach edge {rise fall} {
      lassign [measure $port $kind $clock_port $edge] value slack endpoint
      set side [expr {$kind in {setup max} ? "max" : "min"}]
      set data_slew [ps [[lindex [[port_pin $port] vertices] 0] slew $edge $side]]
      set clock_slew [ps [[lindex [[port_pin $clock_port] vertices] 0] slew rise $side]]
      puts $out [join [list $::corner $port $kind $edge $value $slack $data_slew $clock_slew $endpoint] \t]
      puts "arcs $label $::corner: $port $kind $edge $value ps, slack $slack ps, slews $data_slew and $clock_slew ps, at $endpoint"
    }
  }
  close $out
}

# Load the cells of one corner only
foreach lib [corner_libs [dict get $corners $corner]] {
  read_liberty $lib
}
read_liberty $sram_lib
set sdc_file [env_or ARC_SDC $repo_dir/constraints/func.sdc]

if {$step eq "block"} {

  # Time the final netlist on the corner's parasitics with the functional constraints
  read_verilog $handoff_dir/$design.v
  link_design $design
  puts "arcs block $corner: reading $handoff_dir/${design}_$corner.spef"
  read_spef $handoff_dir/${design}_$corner.spef

  # Stop on a driven net that the SPEF leaves out. Cell outputs that drive no load have nothing to annotate.
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> listed] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "cannot read the parasitic annotation report"
  }
  set unconnected 0
  set missing {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set net [[get_pins $name] net]
    if {$net eq "NULL" || [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
      incr unconnected
    } else {
      lappend missing $name
    }
  }
  if {$unconnected + [llength $missing] != $listed + $partial} {
    error "read [expr {$unconnected + [llength $missing]}] drivers of the $listed + $partial that the annotation report counts"
  }
  puts "arcs block $corner: [llength $missing] unannotated drivers, $partial partially annotated, $unconnected drive no load"
  if {[llength $missing] > 0} {
    error "the SPEF leaves these drivers unannotated: [lrange $missing 0 9]"
  }

  # Count the port delays from the built tree, as sign-off does
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  measure_all block $arc_dir/block_$corner.tsv

  # Report the worst slack between registers of the two clocks, which bounds their phase at the clock pins
  set out [open $arc_dir/crossing_$corner.tsv w]
  foreach {launch capture} {axi_clk core_clk core_clk axi_clk} {
    set launch_pins [all_registers -clock $launch -clock_pins]
    set capture_pins [all_registers -clock $capture -data_pins]
    foreach {side check} {max setup min hold} {
      set ends [find_timing_paths -from $launch_pins -to $capture_pins -path_delay $side]
      if {[llength $ends] == 0} {
        error "no $check path from $launch to $capture"
      }
      set worst [lindex $ends 0]
      foreach end $ends {
        if {[$end slack] < [$worst slack]} {
          set worst $end
        }
      }
      set slack [ps [$worst slack]]
      set startpoint [get_full_name [[[$worst path] start_path] pin]]
      set endpoint [get_full_name [$worst pin]]
      puts $out [join [list $corner $launch $capture $check $slack $startpoint $endpoint] \t]
      puts "arcs block $corner: $launch to $capture $check slack $slack ps, from $startpoint to $endpoint"
    }
  }
  close $out

} elseif {$step eq "model"} {

  # Instantiate the model in a wrapper with the block's own ports
  set netlist [open $handoff_dir/$design.v r]
  set header ""
  while {[gets $netlist line] >= 0 && ![regexp {^\s*(wire|endmodule)\M|^\s*(?!module\M)[A-Za-z_]\w*\s+\S+\s*\(} $line]} {
    append header $line \n
  }
  close $netlist
  set ports [regexp -all -inline -line {^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;} $header]
  set ports [lmap {match name} $ports {set name}]
  if {[llength $ports] == 0} {
    error "no ports in the header of $handoff_dir/$design.v"
  }
  set wrapper_file $arc_dir/model_wrapper_$corner.v
  set wrapper [open $wrapper_file w]
  puts $wrapper [string trimright [regsub "module $design\\M" $header "module ${design}_wrapper"]]
  puts $wrapper " $design u_block ([join [lmap name $ports {format ".%s(%s)" $name $name}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper

  # Time the model under the same constraints, whose port delays then count from the ideal edge
  read_liberty $handoff_dir/${design}_$corner.lib
  read_verilog $wrapper_file
  link_design ${design}_wrapper
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  measure_all model $arc_dir/model_$corner.tsv

  # Time it again without the derates, which gives the arcs as the file holds them
  unset_timing_derate
  measure_all raw $arc_dir/raw_$corner.tsv

  # Compare with the block on the edge that is worst in the block
  foreach kind {block model raw} {
    set file [open $arc_dir/${kind}_$corner.tsv r]
    foreach line [split [string trim [read $file]] \n] {
      lassign [split $line \t] - port arc_kind edge value
      dict set figures $kind $port,$arc_kind,$edge $value
    }
    close $file
  }
  set out [open $arc_dir/compare_$corner.tsv w]
  puts $out [join {corner port kind edge liberty_raw liberty signoff difference} \t]
  foreach {port kind clock_port} $arcs {
    set rise [dict get $figures block $port,$kind,rise]
    set fall [dict get $figures block $port,$kind,fall]
    set worst_edge [expr {($kind eq "min") == ($rise < $fall) ? "rise" : "fall"}]
    set key $port,$kind,$worst_edge
    set signoff [dict get $figures block $key]
    set liberty [dict get $figures model $key]
    set raw [dict get $figures raw $key]
    set difference [format %.2f [expr {$liberty - $signoff}]]
    puts $out [join [list $corner $port $kind $worst_edge $raw $liberty $signoff $difference] \t]
    puts "arcs compare $corner: $port $kind $worst_edge Liberty $liberty ps (as read $raw), block $signoff ps, difference $difference ps"
  }
  close $out

} else {
  error "ARC_STEP must be block or model, not $step"
}
