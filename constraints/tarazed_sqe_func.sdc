set period 1111
set axi_period [expr {2 * $period}]
set sensor_period 40000

# core and AXI4-Lite clocks
# axi_clk comes on its own port with every rising edge on a rising edge of clk, so the two are timed as one synchronous pair
create_clock -name clk -period $period [get_ports clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]

# sensor clock
create_clock -name sens_clk -period $sensor_period [get_ports sens_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan enable is low in functional mode, which opens the clock gates only by their enables
set_case_analysis 0 [get_ports scan_en]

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

# host commands and completions, west edge
set command_in [get_ports {cmd_valid cmd_data[*] cmd_qid[*] cmd_cpl_ready}]
set command_out [get_ports {cmd_ready cmd_copy_ready cmd_wr_ready cmd_cpl_valid cmd_cpl_data[*]}]
set_input_delay {*}$core -max 500 $command_in
set_input_delay {*}$core -min 0 $command_in
set_output_delay {*}$core -max 500 $command_out
set_output_delay {*}$core -min 0 $command_out

# AXI4-Lite, west edge
set axi_in [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set axi_out [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid axil_rdata[*] axil_rresp[*]}]
set_input_delay {*}$axi -max 1000 $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set_output_delay {*}$axi -max 1000 $axi_out
set_output_delay {*}$axi -min 0 $axi_out

# die operations and completions, east edge, met by the slices' own edge flops
set channel_in [get_ports {dop*_ready cpl*_valid cpl*_data[*]}]
set channel_out [get_ports {dop*_valid dop*_data[*] cpl*_ready}]
set_input_delay {*}$core -max 555 $channel_in
set_input_delay {*}$core -min 0 $channel_in
set_output_delay {*}$core -max 555 $channel_out
set_output_delay {*}$core -min 0 $channel_out

# copy data, east edge, met by the copy partition's edge flops
set copy_in [get_ports {cpi_valid cpi_data[*] cpi_tag[*] cpi_sector_end cpi_crc[*] cpi_page_end cpi_dec_status[*] cpo_ready}]
set copy_out [get_ports {cpi_ready cpo_valid cpo_data[*] cpo_tag[*] cpo_page_end cpo_page_good}]
set_input_delay {*}$core -max 445 $copy_in
set_input_delay {*}$core -min 0 $copy_in
set_output_delay {*}$core -max 445 $copy_out
set_output_delay {*}$core -min 0 $copy_out

# scan ports, west edge
# The tester holds them still in functional mode, and their real budget is the shift mode's. Here they get a
# token 50 ps outside, so that their paths stay short and their hold is checked. Each is timed against the
# clock of its chain (30 is the axi_clk chain, 31 the sens_clk chain).
set core_chains_in {}
set core_chains_out {}
for {set chain 0} {$chain < 30} {incr chain} {
  lappend core_chains_in "scan_in\[$chain\]"
  lappend core_chains_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 50 [get_ports $core_chains_in]
set_input_delay {*}$core -min 0 [get_ports $core_chains_in]
set_output_delay {*}$core -max 50 [get_ports $core_chains_out]
set_output_delay {*}$core -min 0 [get_ports $core_chains_out]
set_input_delay {*}$axi -max 50 [get_ports {scan_in[30]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[30]}]
set_output_delay {*}$axi -max 50 [get_ports {scan_out[30]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[30]}]
set_input_delay {*}$sensor -max 50 [get_ports {scan_in[31]}]
set_input_delay {*}$sensor -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}$sensor -max 50 [get_ports {scan_out[31]}]
set_output_delay {*}$sensor -min 0 [get_ports {scan_out[31]}]

# reset
# rst_n is asynchronous and meets only the first stages of the clk and sens_clk reset synchronizers, so it has no hold check.
# Its delay is bounded to one core period so that both synchronizers see it in the same or the next core cycle.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# sensor crossings
# sens_clk is asynchronous to clk and axi_clk. Every crossing passes a two-flop synchronizer (strobe, en, the sensor's en status)
# or is data held stable until a synchronized qualifier has passed (the captured code, trim), so its delay is bounded to one core
# period, well inside the two destination cycles of the qualifier, and it has no hold check.
set_max_delay $period -ignore_clock_latency -from [get_clocks sens_clk] -to [get_clocks {clk axi_clk}]
set_false_path -hold -from [get_clocks sens_clk] -to [get_clocks {clk axi_clk}]
set_max_delay $period -ignore_clock_latency -from [get_clocks {clk axi_clk}] -to [get_clocks sens_clk]
set_false_path -hold -from [get_clocks {clk axi_clk}] -to [get_clocks sens_clk]
