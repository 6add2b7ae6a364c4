# Synthesis of hawfinch_csi

# Take the output folder and the RTL files from make
set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set platform $env(FLOW_HOME)/platforms/asap7
file mkdir $out

set_thread_count 4

# Read SS Liberty, LVT first so it sets the units and gives the flops
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Read the RVT buffers only for the port driver that the constraints name
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz]
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# Read LEF for wire estimates
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# Bar cells
# Every flop needs a rising-edge scan twin (SDFH) for the swap after the floorplan, so flops
# with Q, a falling edge or an asynchronous pin are barred, scan cells and latches come in
# only with the chains, and flops stay LVT. The RVT cells serve the port driver alone.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG* DHL* DLL*
    DFFHQx4* DFFLQ* DFFASRHQN*
    DFF*_ASAP7_75t_SL
    *_ASAP7_75t_R
}

# Read the RTL
read_rtl -top hawfinch_csi {*}$sources

# Keep the units and their wrappers as modules, so the placer can fence the candidate network
set_keep_hierarchy {
    csi_front csi_ingress csi_cov_accum csi_cov_store
    csi_sweep csi_sweep_ctrl csi_beam_xform csi_beam_terms csi_cand_net
    csi_evaluation csi_eval_seq csi_r1_eval csi_r2_eval csi_argmax csi_log2
    csi_wideband csi_cqi csi_report
    csi_regs
}

# Keep registers by name and value for the equivalence and RTL checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_gates -where_needed

# Read the functional constraints
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Keep every instantiated clock gate, enabled or not
set gates [get_cells -hierarchical *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out/stages

# Write the netlist
write_netlist $out/hawfinch_csi.v

# Report area, timing and cells by unit
report_results > $out/results.txt
report_checks -path_count 5 > $out/paths.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells_flat.txt
report_estimate > $out/estimate.txt

# Count the threshold flavours, and the cells of each kept unit
set total 0
set slvt 0
set cells [dict create]
set places [dict create]
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $master]} {
        continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
    set name [get_full_name $cell]
    set slash [string last / $name]
    set place [expr {$slash < 0 ? "top" : [string range $name 0 $slash-1]}]
    set unit [regsub -all {\[[0-9]+\]} $place {[*]}]
    dict incr cells $unit
    dict set places $unit $place 1
}

# Write the counts
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set text [format "cells %d slvt %d share %.1f%%" $total $slvt $share]
set file [open $out/vt_share.txt w]
puts $file $text
close $file
set file [open $out/cells_by_unit.txt w]
puts $file [format "%-48s %9s %9s" unit instances cells]
foreach unit [lsort [dict keys $cells]] {
    puts $file [format "%-48s %9d %9d" $unit [dict size [dict get $places $unit]] [dict get $cells $unit]]
}
puts $file [format "%-48s %9s %9d" total "" $total]
close $file
puts "synthesis: $text"
