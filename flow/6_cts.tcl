# Clock tree

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source $repo_dir/scripts/clock_report.tcl
set start [clock seconds]
load_stage 5_place
run_hook pre_cts

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Put a buffer between every switching port and its logic, as the block's boundary needs
buffer_ports

# Take the SRAM clock pins off the clock net, so that the tree builder does not give them a tree of their own
set srams {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
    [$inst findITerm clk] disconnect
  }
}

# Move each clock gate to the middle of its loads, the gates behind other gates first
set gates {}
foreach inst [[block] getInsts] {
  if {[is_clock_gate $inst]} {
    lappend gates $inst
  }
}
foreach outer {0 1} {
  foreach gate $gates {
    set loads [loads_of [[$gate findITerm GCLK] getNet]]
    set drives_gate 0
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[is_clock_gate $inst]} {
        set drives_gate 1
      }
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $loads] == 0 || $drives_gate != $outer} {
      continue
    }
    $gate setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  }
}
detailed_placement
puts "moved [llength $gates] clock gates to their registers"

# Run the trunk from the clock pin north to the center of the core, beside the open cross of the region.
# The tree builder puts its root buffer at the pin.
set core [[block] getCoreArea]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
set pin_box [[[block] findBTerm clk] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set trunk_start [$core yMin]
set stages [expr {int(ceil(double($center_y - $trunk_start) / [um $clock_trunk_spacing]))}]
set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]
set upstream [[block] findNet clk]
set trunk {}
for {set stage 1} {$stage <= $stages} {incr stage} {
  set name clk_trunk_$stage
  set buffer [odb::dbInst_create [block] $trunk_master ${name}_buffer]
  set net [odb::dbNet_create [block] $name]
  $net setSigType CLOCK
  foreach iterm [loads_of $upstream] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
  set y [expr {$trunk_start + ($center_y - $trunk_start) * $stage / $stages}]
  $buffer setLocation [expr {$trunk_x - [$trunk_master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  lappend trunk $buffer
  set upstream $net
}
detailed_placement
foreach buffer $trunk {
  $buffer setPlacementStatus FIRM
  lassign [$buffer getLocation] x y
  puts [format "trunk %s at %.3f %.3f" [$buffer getName] [dbu_um $x] [dbu_um $y]]
}
global_connect

# Build the balanced trees of both clocks, below the trunk and from aclk, with clock wires on M5
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -max_skew $clock_max_skew
report_cts -out_file $report_dir/6_cts_tree.txt

# Hang each SRAM clock on the register tree through a buffer of its own beside the pin, whose input joins
# the tree above the leaf that clocks the bank's request registers. The macro's 25 fF pin would slow a
# shared leaf net, and a clock taken from higher up pays part of its 50 ps hold time.
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
foreach sram $srams {
  regsub {u_ram$} [$sram getName] {} prefix
  set leaves {}
  foreach inst [[block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && [$inst findITerm CLK] ne "NULL"} {
      dict incr leaves [[[$inst findITerm CLK] getNet] getName]
    }
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  set net [[block] findNet $leaf]
  for {set level 0} {$level < $sram_clock_level} {incr level} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [[[$iterm getInst] findITerm A] getNet]
      }
    }
  }
  regsub -all {[^A-Za-z0-9]+} $prefix _ name
  set buffer [odb::dbInst_create [block] $sram_buffer_master ${name}clock_buffer]
  set sram_net [odb::dbNet_create [block] ${name}clock]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $sram_net
  [$sram findITerm clk] connect $sram_net
  set pin_box [[$sram findITerm clk] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  puts "[$sram getName] clocked by [$buffer getName] from [$net getName]"
}

# Delay the AXI tree at its root to the mean latency of the core tree, so that the
# paths between the two clocks need no hold buffers
estimate_parasitics -placement
set core_pins [all_registers -clock core_clk -clock_pins -edge_triggered]
set axi_pins [all_registers -clock axi_clk -clock_pins -edge_triggered]
set core_latency [dict get [latency_figures $core_pins core_clk slow] mean]
set axi_pin_box [[[block] findBTerm aclk] getBBox]
set axi_location [list [dbu_um [$axi_pin_box xMin]] [dbu_um [expr {[$core yMin] + [um 1.0]}]]]
for {set added 0} {$added < $clock_balance_max} {incr added} {
  set axi_latency [dict get [latency_figures $axi_pins axi_clk slow] mean]
  puts [format "core_clk %.1f ps, axi_clk %.1f ps at slow" $core_latency $axi_latency]
  if {$core_latency - $axi_latency < $clock_balance_tolerance} {
    break
  }
  insert_buffer -buffer_cell $clock_balance_buffer -net aclk -location $axi_location \
    -buffer_name axi_clk_delay_buffer -net_name axi_clk_delay
  estimate_parasitics -placement
}
puts "aclk delayed by $added buffers"
detailed_placement
global_connect

# Time the ports against the mean arrival of the built tree
set ::clock_tree_built 1
load_timing

# Repair limits, then setup at the slow corner and hold with a margin at every corner
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# Report the tree and the timing
estimate_parasitics -placement
clock_report $report_dir/6_cts_clock.txt [dict keys $corners]
stage_summary 6_cts
report_clock_skew > $report_dir/6_cts_skew.txt

run_hook post_cts
save_stage 6_cts
write_def $result_dir/6_cts.def
stage_time cts $start
