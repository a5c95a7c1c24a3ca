set period 10000

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift holds every clock gate open and selects the scan inputs of the flops
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM views are typical only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# top logic, north and west edges: the partition takes at most 35% of the period
set top_in [get_ports {rst_n wake scan_in* req_valid req_data* req_copy* req_qid* req_first op_ready opc_valid opc_data* rsp_ready}]
set top_out [get_ports {scan_out* req_ready list_free* op_valid op_data* opc_ready rsp_valid rsp_data* rsp_copy* crc_err dec_err}]
set_input_delay {*}$outside -max [expr {0.65 * $period}] $top_in
set_input_delay {*}$outside -min 0 $top_in
set_output_delay {*}$outside -max [expr {0.65 * $period}] $top_out
set_output_delay {*}$outside -min 0 $top_out

# copy data, east edge: the top's 2 ns shift budget plus 20 ps for its port buffer and wire
set data_in [get_ports {cpi_valid cpi_data* cpi_tag* cpi_sector_end cpi_crc* cpi_page_end cpi_dec_status* cpo_ready}]
set data_out [get_ports {cpi_ready cpo_valid cpo_data* cpo_tag* cpo_page_end cpo_page_good}]
set_input_delay {*}$outside -max 2020 $data_in
set_input_delay {*}$outside -min 0 $data_in
set_output_delay {*}$outside -max 2020 $data_out
set_output_delay {*}$outside -min 0 $data_out
