# Functional mode constraints

source /opt/signoff/sdc.tcl

# Clocks, in ps as the ASAP7 Liberty counts
create_clock -name core_clk -period 888 [get_ports clk]
create_clock -name axi_clk -period 1776 [get_ports aclk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk axi_clk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so it carries a wider derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Drive and load at the boundary, loads in fF
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [get_ports ce_ready]
set_load 10.0 [get_ports {rpt_valid rpt_data[*] rpt_last}]
set_load 10.0 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_load 10.0 [get_ports {scan_out[*]}]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# Channel estimates (west)
set estimate_inputs [get_ports {ce_valid ce_data[*] ce_carrier ce_subband[*] ce_last ce_ref}]
set_input_delay {*}$core -max 375 $estimate_inputs
set_input_delay {*}$core -min 0 $estimate_inputs
set_output_delay {*}$core -max 375 [get_ports ce_ready]
set_output_delay {*}$core -min 0 [get_ports ce_ready]

# Reports (east)
set_input_delay {*}$core -max 470 [get_ports rpt_ready]
set_input_delay {*}$core -min 0 [get_ports rpt_ready]
set report_outputs [get_ports {rpt_valid rpt_data[*] rpt_last}]
set_output_delay {*}$core -max 470 $report_outputs
set_output_delay {*}$core -min 0 $report_outputs

# AXI4-Lite and its reset (south)
set axi_inputs [get_ports {aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi -max 1035 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1035 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Core reset
set_input_delay {*}$core -max 470 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Scan ports, quiet in this mode but timed
# Chain 7 starts on AXI-clock flops, so its input counts against that clock. The
# enable reaches flops and clock gates of both clocks and carries a delay for each.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 470 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_input_delay {*}$axi -max 470 [get_ports {scan_in[7]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[7]}]
set_input_delay {*}$core -max 470 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$axi -max 470 -add_delay [get_ports scan_en]
set_input_delay {*}$axi -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$core -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
