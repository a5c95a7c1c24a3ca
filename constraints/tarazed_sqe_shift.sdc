set period 10000

# clocks
# in scan shift every clock runs at the shift period, clk and axi_clk still with aligned rising edges
create_clock -name clk -period $period [get_ports clk]
create_clock -name axi_clk -period $period [get_ports axi_clk]
create_clock -name sens_clk -period $period [get_ports sens_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift holds every clock gate open and selects the scan inputs of the flops
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM views are typical only, and the sensor's are design estimates of its analog team
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */tsense}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */tsense}]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]
set sensor [at_mean_arrival sens_clk]

# core clock ports: commands, die operations, copy data, and scan chains 0 to 29 (partitions and the top's clk chains)
set core_chains_in {}
set core_chains_out {}
for {set chain 0} {$chain < 30} {incr chain} {
  lappend core_chains_in "scan_in\[$chain\]"
  lappend core_chains_out "scan_out\[$chain\]"
}
set core_in [get_ports [concat {cmd_valid cmd_data[*] cmd_qid[*] cmd_cpl_ready dop*_ready cpl*_valid cpl*_data[*]} {cpi_valid cpi_data[*] cpi_tag[*] cpi_sector_end cpi_crc[*] cpi_page_end cpi_dec_status[*] cpo_ready} $core_chains_in]]
set core_out [get_ports [concat {cmd_ready cmd_copy_ready cmd_wr_ready cmd_cpl_valid cmd_cpl_data[*] dop*_valid dop*_data[*] cpl*_ready} {cpi_ready cpo_valid cpo_data[*] cpo_tag[*] cpo_page_end cpo_page_good} $core_chains_out]]
set_input_delay {*}$core -max 2000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2000 $core_out
set_output_delay {*}$core -min 0 $core_out

# AXI4-Lite ports and scan chain 30
set axi_in [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready axil_arvalid axil_araddr[*] axil_rready scan_in[30]}]
set axi_out [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid axil_rdata[*] axil_rresp[*] scan_out[30]}]
set_input_delay {*}$axi -max 2000 $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set_output_delay {*}$axi -max 2000 $axi_out
set_output_delay {*}$axi -min 0 $axi_out

# scan chain 31 in sens_clk
set_input_delay {*}$sensor -max 2000 [get_ports {scan_in[31]}]
set_input_delay {*}$sensor -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}$sensor -max 2000 [get_ports {scan_out[31]}]
set_output_delay {*}$sensor -min 0 [get_ports {scan_out[31]}]

# reset
# rst_n is asynchronous and meets only the first stages of the clk and sens_clk reset synchronizers, so it has no hold check.
# Its delay keeps the shift budget of the other ports.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# sensor crossings
# sens_clk stays asynchronous to clk and axi_clk in shift. Chains never cross domains, and the functional crossings pass
# synchronizers or stable qualified data, so they keep the functional bound of one core period and no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks sens_clk] -to [get_clocks {clk axi_clk}]
set_false_path -hold -from [get_clocks sens_clk] -to [get_clocks {clk axi_clk}]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks {clk axi_clk}] -to [get_clocks sens_clk]
set_false_path -hold -from [get_clocks {clk axi_clk}] -to [get_clocks sens_clk]
